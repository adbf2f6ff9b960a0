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
    for name, direction, loads, setup, hold in read_table(folder / "pins.tsv", 5):
        if name.rsplit("/", 1)[-1] in SUPPLY_PINS:
            continue
        where = f"{folder / 'pins.tsv'} {name}"
        pins[name] = {"direction": direction, "setup": number(setup, where), "hold": number(hold, where)}
    if not pins:
        raise CannotRun(f"{folder / 'pins.tsv'} lists no tile pin")
    return pins


def model_check(scenes, pairs):
    compared = set()
    over = []
    unmatched = []
    worst = None
    count = 0
    for mode, corner, check in [(mode, corner, check) for mode, corner in pairs
                                for check in {"slow": ["setup"], "fast": ["hold"]}.get(corner, ["setup", "hold"])]:
        flat = read_pins(scene_folder(scenes, "flat", mode, corner))
        model = read_pins(scene_folder(scenes, "model", mode, corner))
        untimed = 0
        differences = []
        for pin in sorted(set(flat) | set(model)):
            if pin not in flat or pin not in model:
                view = "model" if pin in model else "flat"
                unmatched.append((pin, f"{check} {mode} {corner}", f"only in the {view} view"))
                continue
            flat_slack = flat[pin][check]
            model_slack = model[pin][check]
            if flat_slack is None and model_slack is None:
                untimed += 1
                continue
            if flat_slack is None or model_slack is None:
                side = "flat" if flat_slack is None else "model"
                unmatched.append((pin, f"{check} {mode} {corner}", f"no path in the {side} view"))
                continue
            difference = model_slack - flat_slack
            differences.append(difference)
            compared.add(pin)
            count += 1
            entry = (abs(difference), difference, pin, f"{check} {mode} {corner}", flat_slack, model_slack)
            if worst is None or entry[0] > worst[0]:
                worst = entry
            if abs(difference) > MODEL_LIMIT_NS:
                over.append(entry)
        if differences:
            print(f"{check} {mode} {corner}: {len(differences)} pins compared, {untimed} untimed in both views, "
                  f"model less flat median {statistics.median(differences):+.3f} ns, "
                  f"from {min(differences):+.3f} to {max(differences):+.3f} ns")
        else:
            print(f"{check} {mode} {corner}: no pin compared, {untimed} untimed in both views")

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
    figure = (f"{len(compared)} pins compared in {count} checks, worst difference {difference:+.3f} ns "
              f"at {pin} ({where}), limit {MODEL_LIMIT_NS:.3f} ns")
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
