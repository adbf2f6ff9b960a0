#!/usr/bin/env python3
"""Compare a hand-off SPEF with the sign-off run's parasitics at one corner."""

import argparse
import math
import re
import sys

UNITS = {"C_UNIT": {"FF": 1e-3, "PF": 1.0}, "R_UNIT": {"OHM": 1.0, "KOHM": 1e3}}
NUMBER = re.compile(r"^[-+]?(\d+\.?\d*|\.\d+)([eE][-+]?\d+)?$")


def fail_to_run(message):
    print(f"spef-compare could not run: {message}")
    sys.exit(2)


class Reader:
    def __init__(self, path):
        self.path = path
        self.scale = {"C_UNIT": None, "R_UNIT": None}
        try:
            self.lines = open(path, encoding="ascii", errors="replace")
        except OSError as error:
            fail_to_run(f"{path}: {error.strerror}")
        self.number = 0

    def next(self):
        for line in self.lines:
            self.number += 1
            if line.startswith("*DATE"):
                continue
            tokens = line.split()
            if len(tokens) == 3 and tokens[0][1:] in self.scale:
                unit = UNITS[tokens[0][1:]].get(tokens[2].upper())
                if unit is None or not NUMBER.match(tokens[1]):
                    fail_to_run(f"{self.path}:{self.number}: unit line not understood: {line.strip()}")
                self.scale[tokens[0][1:]] = float(tokens[1]) * unit
                return [tokens[0], "unit"]
            return tokens
        return None


def relative(a, b):
    if a == b:
        return 0.0
    return abs(a - b) / max(abs(a), abs(b))


def compare(view_path, signoff_path, tolerance, floor):
    view = Reader(view_path)
    signoff = Reader(signoff_path)
    section = ""
    counts = {"nets": 0, "capacitances": 0, "resistances": 0}
    worst = {"C": (0.0, ""), "R": (0.0, "")}
    misses = []
    net = ""
    names = {}
    while True:
        a = view.next()
        b = signoff.next()
        if a is None or b is None:
            if a is not b:
                misses.append(f"one file ends first (view line {view.number}, sign-off line {signoff.number})")
            break
        if not a:
            if b:
                misses.append(f"view line {view.number} is blank, sign-off line {signoff.number} is not")
                break
            continue
        if a[0] in ("*CAP", "*RES", "*CONN", "*END") or a[0] == "*D_NET":
            section = a[0]
        if not section and len(a) == 2 and re.match(r"^\*\d+$", a[0]):
            names[a[0]] = a[1]
        if a[0] == "*D_NET":
            net = names.get(a[1], a[1])
            counts["nets"] += 1
        if len(a) != len(b):
            misses.append(f"view line {view.number} and sign-off line {signoff.number} differ in form")
            break
        for index, (x, y) in enumerate(zip(a, b)):
            if not (NUMBER.match(x) and NUMBER.match(y)):
                if x != y:
                    misses.append(f"view line {view.number}: {x} against {y}")
                    break
                continue
            kind = None
            if a[0] == "*D_NET" and index == 2:
                kind = "C"
            elif section == "*CAP" and index == len(a) - 1 and a[0] != "*CAP":
                kind = "C"
            elif section == "*RES" and index == len(a) - 1 and a[0] != "*RES":
                kind = "R"
            if kind is None:
                if float(x) != float(y):
                    misses.append(f"view line {view.number}: {x} against {y}")
                continue
            unit = "C_UNIT" if kind == "C" else "R_UNIT"
            if view.scale[unit] is None or signoff.scale[unit] is None:
                fail_to_run(f"{unit} not given before the first value")
            p = float(x) * view.scale[unit]
            q = float(y) * signoff.scale[unit]
            if kind == "C":
                counts["capacitances"] += 1
                absolute = floor
            else:
                counts["resistances"] += 1
                absolute = 0.0
            difference = relative(p, q)
            if difference > worst[kind][0]:
                worst[kind] = (difference, f"{net} ({p:.6g} against {q:.6g})")
            if difference > tolerance and abs(p - q) > absolute:
                misses.append(f"view line {view.number}, net {net}: {p:.6g} against {q:.6g}")
        if len(misses) >= 20:
            break
    return counts, worst, misses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("corner")
    parser.add_argument("view")
    parser.add_argument("signoff")
    parser.add_argument("--tolerance", type=float, default=1e-4)
    parser.add_argument("--floor", type=float, default=1e-6, help="pF below which a difference is rounding")
    args = parser.parse_args()

    counts, worst, misses = compare(args.view, args.signoff, args.tolerance, args.floor)
    if counts["nets"] == 0:
        fail_to_run(f"no net read from {args.view}")
    print(f"{args.corner}: {counts['nets']} nets, {counts['capacitances']} capacitances "
          f"and {counts['resistances']} resistances compared")
    for kind, name in (("C", "capacitance"), ("R", "resistance")):
        difference, where = worst[kind]
        print(f"{args.corner}: worst {name} difference {difference:.2e}" + (f" at {where}" if where else ""))
    for miss in misses:
        print(f"  {miss}")
    if misses:
        print(f"FAIL spef-compare {args.corner}: {len(misses)}{'+' if len(misses) >= 20 else ''} differences")
        return 1
    print(f"PASS spef-compare {args.corner}: every value within {args.tolerance:g}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
