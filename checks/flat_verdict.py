"""Verdicts of flat-timing, model-check and clock-check-top from the sessions' files."""

import re
import statistics
import sys
from pathlib import Path

MODEL_LIMIT_NS = 0.100
INSERTION_MAX_NS = 5.1
SKEW_MAX_NS = 0.7
RING_OFFSET_MAX_NS = 0.5
TILE_CLK_OFFSET_MAX_NS = 0.15
TILE_RING_OFFSET_MAX_NS = 0.5
SRAM_OFFSET_MAX_NS = 0.15

SUPPLY_PINS = {"VDD", "VSS"}


class CannotRun(Exception):
    pass


def scene_folder(scenes, view, mode, corner):
    folder = scenes / f"{view}-{mode}-{corner}"
    if not (folder / "done").exists():
        raise CannotRun(f"the {view} session of {mode} at {corner} has not finished ({folder})")
    return folder


def read_table(path, columns):
    if not path.exists():
        raise CannotRun(f"{path} is missing")
    rows = []
    for line_number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != columns:
            raise CannotRun(f"{path} line {line_number}: {columns} fields expected, not {len(fields)}")
        rows.append(fields)
    return rows


def number(text, where):
    if text == "INF":
        return None
    try:
        return float(text)
    except ValueError:
        raise CannotRun(f"{where}: '{text}' is not a number") from None


def read_summary(folder):
    path = folder / "summary.txt"
    if not path.exists():
        raise CannotRun(f"{path} is missing")
    summary = {}
    for line in path.read_text().splitlines():
        key, _, value = line.partition(" ")
        summary[key] = value
    for key in ("setup_wns", "setup_tns", "setup_failing", "hold_wns", "hold_tns", "hold_failing"):
        if key not in summary:
            raise CannotRun(f"{path} has no {key}")
    return summary


def spef_warnings(folder):
    log = (folder / "session.log").read_text(errors="replace")
    return len(re.findall(r"^Warning \d+: \S+\.spef line \d+", log, re.MULTILINE))


def flat_timing(scenes, pairs):
    failing = []
    worst = {}
    print(f"{'scene':12} {'check':6} {'WNS ns':>9} {'TNS ns':>10} {'failing':>8}")
    for mode, corner in pairs:
        folder = scene_folder(scenes, "flat", mode, corner)
        summary = read_summary(folder)
        checks = ["setup", "hold"] if corner == "slow" else ["hold"]
        for check in checks:
            wns = number(summary[f"{check}_wns"], folder / "summary.txt")
            if wns is None:
                raise CannotRun(f"{mode} {corner} has no {check} path at all")
            tns = number(summary[f"{check}_tns"], folder / "summary.txt")
            print(f"{mode + ' ' + corner:12} {check:6} {wns:+9.3f} {tns:+10.3f} {summary[f'{check}_failing']:>8}")
            if wns < 0:
                failing.append(f"{check} {mode} {corner}")
            if check not in worst or wns < worst[check][0]:
                worst[check] = (wns, f"{mode} {corner}")

    print("\nParasitics")
    for mode, corner in pairs:
        folder = scene_folder(scenes, "flat", mode, corner)
        summary = read_summary(folder)
        print(f"  {mode} {corner}: {summary.get('unannotated_drivers', '?')} drivers without parasitics, "
              f"{summary.get('partly_annotated_drivers', '?')} in part, "
              f"{spef_warnings(folder)} SPEF lines naming objects that the netlists leave out")

    print("\nWorst paths through a tile pin")
    for mode, corner in pairs:
        folder = scene_folder(scenes, "flat", mode, corner)
        rows = read_table(folder / "boundary.tsv", 4)
        checks = ["setup", "hold"] if corner == "slow" else ["hold"]
        for check in checks:
            paths = sorted((float(slack), start, end) for kind, slack, start, end in rows if kind == check)
            for slack, start, end in paths[:3]:
                print(f"  {mode} {corner} {check:5} {slack:+8.3f} ns  {start} -> {end}")

    figure = ", ".join(f"worst {check} {wns:+.3f} ns ({where})" for check, (wns, where) in worst.items())
    if failing:
        print(f"FAIL flat-timing: {figure}, negative slack in: {', '.join(failing)}")
        return False
    print(f"PASS flat-timing: {figure}, {len(pairs)} scenes")
    return True


def read_pins(folder):
    pins = {}
    for name, direction, loads, setup, hold, setup_check, hold_check, value, arcs in read_table(folder / "pins.tsv", 9):
        if name.rsplit("/", 1)[-1] in SUPPLY_PINS:
            continue
        where = f"{folder / 'pins.tsv'} {name}"
        if not loads.isdigit():
            raise CannotRun(f"{where}: '{loads}' is not a load count")
        pins[name] = {"direction": direction, "loads": int(loads),
                      "setup": number(setup, where), "hold": number(hold, where),
                      "setup check": setup_check, "hold check": hold_check, "value": value,
                      "arcs": set() if arcs == "-" else set(arcs.split(","))}
    if not pins:
        raise CannotRun(f"{folder / 'pins.tsv'} lists no tile pin")
    return pins


def read_budgets(scenes, mode, corner):
    budgets = {}
    for view in ("flat", "model"):
        rows = read_table(scene_folder(scenes, view, mode, corner) / "budgets.tsv", 6)
        budgets[view] = sorted(tuple(row) for row in rows)
    if budgets["flat"] != budgets["model"]:
        different = sorted(set(budgets["flat"]) ^ set(budgets["model"]))
        raise CannotRun(f"the two views restated the bounds of {mode} at {corner} differently, "
                        f"first at {different[0][0]}")
    return budgets["flat"]


VIEW_ARCS = {"setup": {"setup", "recovery"}, "hold": {"hold", "removal"}}

# The views are written from the tile's func constraints, where each raw reset
# reaches only its synchronizer. In shift scan_mode bypasses the synchronizers
# and the reset reaches every flop of its domain, which the views do not hold,
# so these pins are compared in func alone.
FUNC_ONLY_PORTS = {"rst_n", "ring_rst_n"}
OUTPUT_ARCS = {"clock_to_output", "combinational"}


def missing_arc(model_pin, check):
    """The reason why the Liberty view can't time the pin, or None if it has an arc."""
    if model_pin["direction"] == "output":
        return None if model_pin["arcs"] & OUTPUT_ARCS else "the view has no arc to this output"
    return None if model_pin["arcs"] & VIEW_ARCS[check] else f"the view has no {check} arc at this pin"


def untimed_reason(flat_pin, model_pin):
    if flat_pin["value"] in ("0", "1") and model_pin["value"] == flat_pin["value"]:
        return f"held at {flat_pin['value']} by case analysis"
    if flat_pin["loads"] == 0:
        return "left unconnected in the top" if flat_pin["direction"] == "output" else "no load inside the tile"
    return None


def port_group(pin):
    return re.sub(r"\[\d+\]$", "", pin.split("/", 1)[-1])


def pin_list(pins):
    bits = {}
    for pin in sorted(pins):
        match = re.fullmatch(r"(.+)\[(\d+)\]", pin)
        base, index = (match.group(1), int(match.group(2))) if match else (pin, None)
        bits.setdefault(base, []).append(index)
    names = []
    for base, indices in bits.items():
        if None in indices:
            names.append(base)
            continue
        runs = []
        for index in sorted(indices):
            if runs and index == runs[-1][1] + 1:
                runs[-1][1] = index
            else:
                runs.append([index, index])
        names.append(base + "[" + ",".join(str(a) if a == b else f"{a}:{b}" for a, b in runs) + "]")
    return ", ".join(names)


def model_check(scenes, pairs):
    compared = set()
    over = []
    unmatched = []
    uncompared = []
    untimed = {}
    groups = {}
    worst = None
    count = 0
    checks = [(mode, corner, check) for mode, corner in pairs
              for check in {"slow": ["setup"], "fast": ["hold"]}.get(corner, ["setup", "hold"])]
    budgets = {(mode, corner): read_budgets(scenes, mode, corner) for mode, corner in pairs}
    for mode, corner, check in checks:
        where = f"{check} {mode} {corner}"
        flat = read_pins(scene_folder(scenes, "flat", mode, corner))
        model = read_pins(scene_folder(scenes, "model", mode, corner))
        untimed_here = 0
        uncompared_here = 0
        differences = []
        worst_here = None
        for pin in sorted(set(flat) | set(model)):
            if pin not in flat or pin not in model:
                view = "model" if pin in model else "flat"
                unmatched.append((pin, where, f"only in the {view} view"))
                continue
            flat_slack = flat[pin][check]
            model_slack = model[pin][check]
            if flat_slack is None and model_slack is None:
                reason = untimed_reason(flat[pin], model[pin])
                if reason is None:
                    unmatched.append((pin, where, "untimed in both views, for no known reason"))
                else:
                    untimed.setdefault(mode, {}).setdefault(pin, [reason, set()])[1].add(f"{check} {corner}")
                    untimed_here += 1
                continue
            reason = missing_arc(model[pin], check) if model_slack is None else None
            if mode == "shift" and port_group(pin) in FUNC_ONLY_PORTS:
                reason = "the view holds the func reset arcs only, and scan_mode bypasses the synchronizers in shift"
            if reason:
                flat_check = flat[pin][f"{check} check"].replace("_", " ")
                uncompared.append((pin, where, f"{reason}, the flat view times {flat_check} at {flat_slack:+.3f} ns"))
                uncompared_here += 1
                continue
            if flat_slack is None or model_slack is None:
                side = "flat" if flat_slack is None else "model"
                unmatched.append((pin, where, f"no path in the {side} view"))
                continue
            difference = model_slack - flat_slack
            differences.append(difference)
            compared.add(pin)
            count += 1
            groups.setdefault(mode, {}).setdefault(port_group(pin), {}).setdefault((check, corner), []).append(difference)
            entry = (abs(difference), difference, pin, where, flat_slack, model_slack)
            if worst is None or entry[0] > worst[0]:
                worst = entry
            if worst_here is None or entry[0] > worst_here[0]:
                worst_here = entry
            if abs(difference) > MODEL_LIMIT_NS:
                over.append(entry)
        counts = f"{untimed_here} untimed in both views, {uncompared_here} not compared"
        if differences:
            print(f"{where}: {len(differences)} pins compared, {counts}, "
                  f"model less flat median {statistics.median(differences):+.3f} ns, "
                  f"from {min(differences):+.3f} to {max(differences):+.3f} ns, "
                  f"worst {worst_here[1]:+.3f} ns at {worst_here[2]}")
        else:
            print(f"{where}: no pin compared, {counts}")

    print("\nBounds restated as budgets against the ideal clock edge")
    for mode, corner in pairs:
        clocks = {}
        cut = []
        for name, _, clock, *_ in budgets[(mode, corner)]:
            if clock == "-":
                cut.append(name)
            else:
                clocks.setdefault(clock, []).append(name)
        restated = "; ".join(f"{clock}: {len(names)} ports ({pin_list(names)})" for clock, names in sorted(clocks.items()))
        print(f"  {mode} {corner}: {restated or 'none'}; cut: {pin_list(cut) or 'none'}")

    for mode, ports in groups.items():
        columns = [(check, corner) for m, corner, check in checks if m == mode]
        print(f"\nModel less flat slack by port, {mode} (ns)")
        print(f"  {'port':16} {'pins':>5}  " + "  ".join(f"{check + ' ' + corner:17}" for check, corner in columns))
        for port in sorted(ports):
            pins = max(len(ports[port].get(column, [])) for column in columns)
            cells = []
            for column in columns:
                values = ports[port].get(column)
                cells.append(f"{min(values):+.3f} to {max(values):+.3f}" if values else f"{'-':17}")
            print(f"  {port:16} {pins:5d}  " + "  ".join(f"{cell:17}" for cell in cells))

    if untimed:
        print("\nPins untimed in both views")
        for mode, pins in untimed.items():
            mode_checks = {f"{check} {corner}" for m, corner, check in checks if m == mode}
            print(f"  {mode}: {len(pins)} pins")
            reasons = {}
            for pin, (reason, where) in pins.items():
                if where != mode_checks:
                    reason = f"{reason}, in {', '.join(sorted(where))} only"
                reasons.setdefault(reason, []).append(pin)
            for reason, names in sorted(reasons.items()):
                print(f"    {reason} ({len(names)}): {pin_list(names)}")
    if uncompared:
        print("\nPins not compared, for want of an arc in the view or of a view of the mode")
        for pin, where, reason in uncompared:
            print(f"  {pin:32} {where:17} {reason}")
    if over:
        print(f"\nPins over {MODEL_LIMIT_NS:.3f} ns (slack flat, model, model less flat)")
        for _, difference, pin, where, flat_slack, model_slack in sorted(over, reverse=True):
            print(f"  {pin:32} {where:17} {flat_slack:+8.3f} {model_slack:+8.3f} {difference:+8.3f}")
    if unmatched:
        print("\nPins that could not be matched")
        for pin, where, reason in unmatched:
            print(f"  {pin:32} {where:17} {reason}")

    if worst is None:
        raise CannotRun("no tile pin could be compared")
    _, difference, pin, where, _, _ = worst
    untimed_counts = ", ".join(f"{mode} {len(pins)}" for mode, pins in untimed.items()) or "none"
    figure = (f"{len(compared)} pins compared in {count} checks, worst difference {difference:+.3f} ns "
              f"at {pin} ({where}), limit {MODEL_LIMIT_NS:.3f} ns, {len(uncompared)} checks not compared "
              f"for want of an arc in the view or of a view of the mode, untimed in both views: {untimed_counts}")
    if over or unmatched:
        print(f"FAIL model-check: {figure}, {len(over)} over the limit, {len(unmatched)} unmatched")
        return False
    print(f"PASS model-check: {figure}")
    return True


def read_registers(folder):
    registers = {}
    for name, kind, clocks, arrival, driver in read_table(folder / "registers.tsv", 5):
        value = number(arrival, f"{folder / 'registers.tsv'} {name}")
        if value is None:
            raise CannotRun(f"{name} has no clock arrival in {folder.name}")
        registers[name] = {"kind": kind, "clocks": clocks.split(","), "arrival": value, "driver": driver}
    if not registers:
        raise CannotRun(f"{folder / 'registers.tsv'} lists no register")
    return registers


def spread(label, values):
    print(f"  {label:30} {len(values):6d}  min {min(values):6.3f}  mean {statistics.mean(values):6.3f}  "
          f"max {max(values):6.3f} ns")


def clock_check_top(scenes, pairs):
    if ("func", "slow") not in pairs or ("shift", "slow") not in pairs:
        raise CannotRun("clock-check-top needs func and shift at slow")
    func = read_registers(scene_folder(scenes, "flat", "func", "slow"))
    shift = read_registers(scene_folder(scenes, "flat", "shift", "slow"))
    tiles = {}
    for tile, port, arrival in read_table(scene_folder(scenes, "flat", "func", "slow") / "tiles.tsv", 3):
        tiles[(tile, port)] = number(arrival, f"tiles.tsv {tile}/{port}")

    core = {name: entry for name, entry in func.items() if entry["kind"] == "register" and "clk" in entry["clocks"]}
    ring = {name: entry for name, entry in func.items()
            if entry["kind"] == "register" and "ring_clk" in entry["clocks"] and "clk" not in entry["clocks"]}
    srams = {name: entry for name, entry in func.items() if entry["kind"] == "sram"}
    if not core or not ring:
        raise CannotRun(f"{len(core)} core and {len(ring)} ring registers found in func")

    def in_tile(name):
        match = re.match(r"(u_tile\d+)/", name)
        return match.group(1) if match else None

    port = tiles.get(("port", "clk"))
    if port is None:
        raise CannotRun("no arrival at the clk port")
    print(f"Arrival at slow in func, from the clock edge at the port (the port's first load at {port:.3f} ns)")
    spread("core registers, top", [e["arrival"] for n, e in core.items() if not in_tile(n)])
    for tile in sorted({in_tile(n) for n in core if in_tile(n)}):
        spread(f"core registers, {tile}", [e["arrival"] for n, e in core.items() if in_tile(n) == tile])
    spread("ring registers", [e["arrival"] for e in ring.values()])
    latest_name, latest = max(core.items(), key=lambda item: item[1]["arrival"])
    earliest_name, earliest = min(core.items(), key=lambda item: item[1]["arrival"])
    insertion = latest["arrival"]
    skew = insertion - earliest["arrival"]
    print(f"  latest core register: {latest_name} at {insertion:.3f} ns, clock from {latest['driver']}")
    print(f"  earliest core register: {earliest_name} at {earliest['arrival']:.3f} ns, clock from {earliest['driver']}")

    print("\nSRAM clock pins against their tile's clk pin, func at slow")
    offsets = []
    for name, entry in sorted(srams.items()):
        match = re.search(r"g_bank\\?\[(\d+)\\?\]", name)
        tile = f"u_tile{int(match.group(1)) // 4}" if match else None
        pin_arrival = tiles.get((tile, "clk"))
        if pin_arrival is None:
            raise CannotRun(f"no tile clk pin arrival for {name}")
        offsets.append(entry["arrival"] - pin_arrival)
        print(f"  {name:40} {entry['arrival']:6.3f} ns, {tile}/clk {pin_arrival:6.3f} ns, "
              f"{entry['arrival'] - pin_arrival:+.3f} ns")
    if not offsets:
        raise CannotRun("no SRAM clock pins found")
    sram_offset = max(abs(value) for value in offsets)
    print(f"  spread {min(offsets):+.3f} to {max(offsets):+.3f} ns after the tile pin")

    print("\nTile clock pins, func at slow")
    pin_spread = {}
    for port in ("clk", "ring_clk"):
        arrivals = {tile: value for (tile, name), value in tiles.items() if name == port and tile != "port"}
        if len(arrivals) != 4:
            raise CannotRun(f"{len(arrivals)} tile {port} pins found, not 4")
        for tile, value in sorted(arrivals.items()):
            print(f"  {tile}/{port:9} {value:6.3f} ns")
        pin_spread[port] = max(arrivals.values()) - min(arrivals.values())

    missing = [name for name in list(core) + list(ring) if name not in shift]
    if missing:
        raise CannotRun(f"{len(missing)} registers of func have no arrival in shift, {missing[0]} first")
    core_mean = statistics.mean(shift[name]["arrival"] for name in core)
    ring_mean = statistics.mean(shift[name]["arrival"] for name in ring)
    offset = ring_mean - core_mean
    print(f"\nShift at slow: core registers' mean {core_mean:.3f} ns, ring registers' mean {ring_mean:.3f} ns")

    print("\nItems")
    failed = []
    for item, value, limit in (("clk insertion", insertion, INSERTION_MAX_NS),
                               ("core skew", skew, SKEW_MAX_NS),
                               ("ring mean against core mean in shift", abs(offset), RING_OFFSET_MAX_NS),
                               ("tile clk pins, spread", pin_spread["clk"], TILE_CLK_OFFSET_MAX_NS),
                               ("tile ring_clk pins, spread", pin_spread["ring_clk"], TILE_RING_OFFSET_MAX_NS),
                               ("SRAM clock pins against their tile's", sram_offset, SRAM_OFFSET_MAX_NS)):
        verdict = "pass" if value <= limit else "over"
        print(f"  {item:38} {value:6.3f} ns, limit {limit:.3f} ns, {verdict}")
        if verdict == "over":
            failed.append(item)

    figure = (f"insertion {insertion:.3f} ns, skew {skew:.3f} ns over {len(core)} core registers, "
              f"ring {offset:+.3f} ns from the core mean in shift")
    if failed:
        print(f"FAIL clock-check-top: {figure}, over the limit: {', '.join(failed)}")
        return False
    print(f"PASS clock-check-top: {figure}")
    return True


def main():
    check, scenes = sys.argv[1], Path(sys.argv[2])
    pairs = [tuple(scene.split(":")) for scene in sys.argv[3:]]
    checks = {"flat-timing": flat_timing, "model-check": model_check, "clock-check-top": clock_check_top}
    try:
        passed = checks[check](scenes, pairs)
    except CannotRun as reason:
        print(f"{check} could not run: {reason}")
        sys.exit(2)
    except (OSError, ValueError) as error:
        print(f"{check} could not run: {error}")
        sys.exit(2)
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
