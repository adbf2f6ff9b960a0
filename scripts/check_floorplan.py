#!/usr/bin/env python3
"""Hold a placed level to its floorplan and scan targets.

Reads the JSON that flow/common/floorplan_report.tcl writes from the placed
database, the level's targets (flow/LEVEL/floorplan.toml), the flow's resolved
settings (the stamp's vars.txt) and the floorplan sizing record. Prints one
line per check and exits 1 if any check fails or cannot be made.
"""

import argparse
import fnmatch
import json
import re
import sys
import tomllib

EPSILON = 0.001


class Checker:
    def __init__(self):
        self.failures = 0
        self.passes = 0

    def check(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if ok:
            self.passes += 1
        else:
            self.failures += 1


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if "=" in line:
                name, value = line.split("=", 1)
                settings[name] = value.strip()
    return settings


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def side_of(box, die):
    x0, y0, x1, y1 = box
    distances = {
        "west": x0 - die[0],
        "east": die[2] - x1,
        "south": y0 - die[1],
        "north": die[3] - y1,
    }
    side = min(distances, key=distances.get)
    return side if distances[side] < EPSILON else "inside"


def bit_of(name, bus):
    found = re.fullmatch(re.escape(bus) + r"\[(\d+)\]", name)
    return int(found.group(1)) if found else None


def check_utilization(checker, report, targets, settings, sizing):
    rules = targets.get("utilization")
    if not rules:
        return
    # Where macros fill the core, the sizing record gives the area left for cells.
    core = report["core"]
    area = sizing.get("free_area_um2") or (core[2] - core[0]) * (core[3] - core[1])
    setting = targets["core"].get("utilization_setting")
    if setting:
        target = float(settings[setting])
        start = 100.0 * sizing["cell_area_um2"] / area
        low = target - rules["start_below_pct"]
        checker.check("utilization.start", low <= start <= target + EPSILON,
                      f"{start:.2f}% at the start of placement, target {target:g}%")
    placed = 100.0 * report["cell_area_um2"] / area
    limit = rules["placed_max_pct"]
    checker.check("utilization.placed", placed <= limit,
                  f"{placed:.2f}% placed ({report['cells']} cells), at most {limit:g}%")


def check_core(checker, report, targets, settings):
    core = report["core"]
    width = core[2] - core[0]
    setting = targets["core"].get("width_setting")
    if setting:
        wanted = float(settings[setting])
        checker.check("core.width", abs(width - wanted) < EPSILON,
                      f"{width:.3f} um, {setting} {wanted:g} um")
    site = targets["core"].get("site_um")
    if site:
        sites = width / site
        checker.check("core.sites", abs(sites - round(sites)) < EPSILON,
                      f"{sites:.3f} sites of {site} um across")


def check_outline(checker, report, targets):
    rules = targets.get("outline")
    if not rules:
        return
    die = report["die"]
    width = die[2] - die[0]
    height = die[3] - die[1]
    aspect = width / height
    low = rules["aspect_min"]
    high = rules["aspect_max"]
    checker.check("outline.aspect", low <= aspect <= high,
                  f"die {width:.2f} x {height:.2f} um, {aspect:.3f} to 1, from {low:g} to {high:g} allowed")


def check_keepouts(checker, report, targets):
    keepouts = targets["keepouts"]
    if "blockages" in keepouts:
        count = sum(1 for blockage in report["blockages"] if not blockage["soft"])
        checker.check("keepouts.blockages", count == keepouts["blockages"],
                      f"{count} hard placement blockages, {keepouts['blockages']} expected")
    checker.check("keepouts.cells", report["cells_in_keepouts"] == 0,
                  f"{report['cells_in_keepouts']} cells in a blockage or macro halo")
    if "cells_outside_core" in keepouts:
        checker.check("keepouts.core", report["cells_outside_core"] == keepouts["cells_outside_core"],
                      f"{report['cells_outside_core']} cells outside the core")
    for rule in keepouts.get("halo", []):
        for macro in report["macros"]:
            if not fnmatch.fnmatchcase(macro["master"], rule["master"]):
                continue
            halo = macro["halo"] or [0, 0, 0, 0]
            ok = all(have + EPSILON >= want for have, want in zip(halo, rule["um"]))
            checker.check(f"keepouts.halo {macro['name']}", ok,
                          f"halo {halo} um (west south east north), at least {rule['um']}")


def check_macros(checker, report, targets):
    rules = targets.get("macros", {})
    macros = report["macros"]
    if "count" in rules:
        checker.check("macros.count", len(macros) == rules["count"],
                      f"{len(macros)} macros, {rules['count']} expected")
    for macro in macros:
        status_ok = macro["status"] in ("FIRM", "LOCKED", "COVER")
        checker.check(f"macros.fixed {macro['name']}", status_ok, f"status {macro['status']}")
        for pattern, orient in rules.get("orientation", {}).items():
            if fnmatch.fnmatchcase(macro["master"], pattern):
                checker.check(f"macros.orientation {macro['name']}", macro["orient"] == orient,
                              f"{macro['orient']}, {orient} expected")


def check_routing(checker, report, targets, settings):
    routing = targets["routing"]
    for key, setting in (("min_layer", "MIN_ROUTING_LAYER"), ("max_layer", "MAX_ROUTING_LAYER")):
        value = settings.get(setting, "")
        checker.check(f"routing.{key}", value == routing[key],
                      f"{setting} {value or '(unset)'}, {routing[key]} expected")
    signal_layers, supply_layers = set(), set()
    for port in report["ports"]:
        layers = {shape["layer"] for shape in port["shapes"]}
        if port["use"] in ("POWER", "GROUND"):
            supply_layers |= layers
        else:
            signal_layers |= layers
    checker.check("routing.signal_pins", signal_layers <= set(routing["signal_pin_layers"]),
                  f"signal pins on {sorted(signal_layers)}")
    checker.check("routing.supply_pins",
                  bool(supply_layers) and supply_layers <= set(routing["supply_pin_layers"]),
                  f"supply pins on {sorted(supply_layers)}")
    for net, layers in report["grid"].items():
        used = set(layers)
        checker.check(f"routing.grid {net}", used == set(routing["grid_layers"]),
                      f"{net} grid on {sorted(used)}, {routing['grid_layers']} expected")


def check_pins(checker, report, targets):
    pins = targets["pins"]
    die = report["die"]
    placed = {}
    wrong_side, unlisted, unplaced = [], [], []
    for port in report["ports"]:
        if port["use"] in ("POWER", "GROUND"):
            continue
        name = port["name"]
        if not port["shapes"]:
            unplaced.append(name)
            continue
        shape = port["shapes"][0]
        placed[name] = shape
        expected = [side for side in ("west", "east", "south", "north") if matches(name, pins.get(side, []))]
        if len(expected) != 1:
            unlisted.append(name)
            continue
        side = side_of(shape["box"], die)
        if side != expected[0]:
            wrong_side.append(f"{name} on {side}")
    checker.check("pins.placed", not unplaced, f"{len(unplaced)} unplaced {unplaced[:5]}")
    checker.check("pins.listed", not unlisted, f"{len(unlisted)} ports in no side rule or in two {unlisted[:5]}")
    checker.check("pins.sides", not wrong_side, f"{len(wrong_side)} on the wrong edge {wrong_side[:5]}")

    # West and east twins
    twins, mismatched = 0, []
    for west_prefix, east_prefix in pins.get("partners", []):
        for name, shape in placed.items():
            if not name.startswith(west_prefix):
                continue
            partner = east_prefix + name[len(west_prefix):]
            twins += 1
            other = placed.get(partner)
            if other is None:
                mismatched.append(f"{partner} missing")
                continue
            same_layer = other["layer"] == shape["layer"]
            same_offset = abs(other["box"][1] - shape["box"][1]) < EPSILON and \
                abs(other["box"][3] - shape["box"][3]) < EPSILON
            if not (same_layer and same_offset):
                mismatched.append(f"{name}/{partner}")
    checker.check("pins.twins", twins > 0 and not mismatched,
                  f"{twins} west/east pairs, {len(mismatched)} differ in offset or layer {mismatched[:5]}")

    # Bus bits over their lanes (equal slices of the core) or over their
    # tiles (the boxes of named macros), in bit order from the west
    core = report["core"]
    lanes = pins.get("lanes", 0)
    spans = [(core[0] + k * (core[2] - core[0]) / lanes, core[0] + (k + 1) * (core[2] - core[0]) / lanes)
             for k in range(lanes)]
    macros = {macro["name"]: macro["box"] for macro in report["macros"]}
    rules = [("lanes", rule, spans) for rule in pins.get("lane_bus", []) if spans]
    for rule in pins.get("tile_bus", []):
        boxes = [macros.get(name) for name in rule["tiles"]]
        if None in boxes:
            checker.check(f"pins.tiles {rule['bus']}", False, f"tiles missing among {rule['tiles']}")
            continue
        rules.append(("tiles", rule, [(box[0], box[2]) for box in boxes]))
    for kind, rule, slices in rules:
        per_slice = rule.get("per_lane") or rule["per_tile"]
        bits = sorted((bit, shape) for name, shape in placed.items()
                      if (bit := bit_of(name, rule["bus"])) is not None)
        misplaced = []
        for bit, shape in bits:
            index = bit // per_slice
            middle = (shape["box"][0] + shape["box"][2]) / 2
            if index >= len(slices) or not slices[index][0] <= middle <= slices[index][1]:
                misplaced.append(f"{rule['bus']}[{bit}]")
        order = [(shape["box"][0] + shape["box"][2]) / 2 for _, shape in bits]
        ordered = all(a < b for a, b in zip(order, order[1:]))
        ok = bool(bits) and not misplaced and ordered
        checker.check(f"pins.{kind} {rule['bus']}", ok,
                      f"{len(bits)} bits on the {rule['edge']} edge, {len(misplaced)} off their {kind[:-1]}"
                      f"{'' if ordered else ', out of order'} {misplaced[:5]}")


def check_scan(checker, report, targets):
    scan = targets["scan"]
    chains = {chain["in"]: chain for chain in report["chains"]}
    expected = scan["chain"]
    checker.check("scan.count", len(report["chains"]) == len(expected),
                  f"{len(report['chains'])} chains traced, {len(expected)} expected")
    checker.check("scan.plain_flops", report["plain_flops"] == scan.get("plain_flops", 0),
                  f"{report['plain_flops']} flops without scan")
    covered = sum(len(chain["flops"]) for chain in report["chains"])
    checker.check("scan.coverage", covered == report["scan_flops"],
                  f"{covered} of {report['scan_flops']} scan flops on a chain")

    first_stages = {}
    for pattern, first, second in scan.get("sync_rules", []):
        first_stages[pattern] = (first, second)

    lengths = {}
    for rule in expected:
        chain = chains.get(rule["in"])
        if chain is None:
            checker.check(f"scan.chain {rule['in']}", False, "no chain from this port")
            continue
        flops = chain["flops"]
        lengths[rule["in"]] = (rule["clock"], len(flops))
        ends_ok = chain["out"] == rule["out"]
        clock_ok = chain["clocks"] == [rule["clock"]]
        checker.check(f"scan.chain {rule['in']}", ends_ok and clock_ok and bool(flops),
                      f"{len(flops)} flops to {chain['out'] or '(no port)'} on {chain['clocks']}, "
                      f"{rule['out']} on {rule['clock']} expected")

        # Synchronizer stages: never last, and followed by their own second stage
        faults = []
        for index, flop in enumerate(flops):
            for pattern, (first, second) in first_stages.items():
                if not fnmatch.fnmatchcase(flop, pattern):
                    continue
                partner = flop.replace(first, second)
                if index == len(flops) - 1:
                    faults.append(f"ends on {flop}")
                elif flops[index + 1] != partner:
                    faults.append(f"{flop} not followed by {partner}")
        checker.check(f"scan.synchronizers {rule['in']}", not faults, f"{len(faults)} faults {faults[:3]}")

        # West to east: no step back by more than a stitching column
        limit = scan.get("west_step_um", scan.get("column_um", 20.0))
        xs = chain["x_um"]
        back = [i for i in range(1, len(xs)) if xs[i] < xs[i - 1] - limit - EPSILON]
        checker.check(f"scan.direction {rule['in']}", not back,
                      f"{len(back)} steps west by more than {limit:g} um")

    by_clock = {}
    for clock, length in lengths.values():
        by_clock.setdefault(clock, []).append(length)
    for clock, values in by_clock.items():
        if len(values) < 2:
            continue
        spread = 100.0 * (max(values) - min(values)) / max(values)
        checker.check(f"scan.balance {clock}", spread <= scan["balance_pct"],
                      f"lengths {values}, spread {spread:.2f}%")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--report", required=True, help="JSON from floorplan_report.tcl")
    parser.add_argument("--targets", required=True, help="flow/LEVEL/floorplan.toml")
    parser.add_argument("--settings", required=True, help="vars.txt of the level's stamps")
    parser.add_argument("--sizing", required=True, help="floorplan_sizing.json of the level")
    args = parser.parse_args()

    checker = Checker()
    try:
        with open(args.report) as handle:
            report = json.load(handle)
        with open(args.targets, "rb") as handle:
            targets = tomllib.load(handle)
        with open(args.sizing) as handle:
            sizing = json.load(handle)
        settings = read_settings(args.settings)

        check_utilization(checker, report, targets, settings, sizing)
        check_core(checker, report, targets, settings)
        check_outline(checker, report, targets)
        check_keepouts(checker, report, targets)
        check_macros(checker, report, targets)
        check_routing(checker, report, targets, settings)
        check_pins(checker, report, targets)
        check_scan(checker, report, targets)
    except (OSError, KeyError, ValueError, TypeError, IndexError) as error:
        checker.check("input", False, f"{type(error).__name__}: {error}")

    print(f"{checker.passes} passed, {checker.failures} failed")
    return 1 if checker.failures or not checker.passes else 0


if __name__ == "__main__":
    sys.exit(main())
