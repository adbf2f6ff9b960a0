#!/usr/bin/env python3
"""Compare two make signoff runs: sign-off figures, databases, views and verdict lines."""

import argparse
import difflib
import hashlib
import json
import re
from pathlib import Path

DATABASES = [
    "cadc_tile/results/ihp-sg13g2/cadc_tile/base/6_final.odb",
    "cadc_tile/results/ihp-sg13g2/cadc_tile/base/6_final.v",
    "cadc_top/results/ihp-sg13g2/cadc_top/eco/6_final.odb",
    "cadc_top/results/ihp-sg13g2/cadc_top/eco/6_final.v",
]
OWN_LOGS = ["flat/flat-timing.log", "flat/model-check.log", "flat/clock-check-top.log"]
DATE_LINE = re.compile(r"^\s*(\*DATE|date\s*:)")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def same_layout(first, second):
    # GDS streams carry the time they were written, so the layouts are compared instead.
    try:
        import klayout.db as db
    except ImportError:
        return "sha256 differs, and klayout.db is missing to compare the layouts"
    layouts = []
    for path in (first, second):
        layout = db.Layout()
        layout.read(str(path))
        layouts.append(layout)
    if db.LayoutDiff().compare(layouts[0], layouts[1], 0):
        return "sha256 differs, layouts identical (KLayout LayoutDiff)"
    return "LAYOUTS DIFFER"


def same_text(first, second):
    lines = [[line for line in open(path, errors="replace") if not DATE_LINE.match(line)] for path in (first, second)]
    return "identical apart from the date line" if lines[0] == lines[1] else "CONTENT DIFFERS"


def verdict_lines(log):
    lines = []
    for line in open(log, errors="replace"):
        if re.match(r"^(PASS|FAIL|SIGNOFF)", line) or "as it must" in line:
            lines.append(re.sub(r"\d+(\.\d+)? s\b", "N s", line.rstrip()))
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first", type=Path, help="build folder of the first run")
    parser.add_argument("second", type=Path, help="build folder of the second run")
    parser.add_argument("first_log", type=Path)
    parser.add_argument("second_log", type=Path)
    args = parser.parse_args()
    differences = 0

    # Sign-off figures and check verdicts
    for level in ("cadc_tile", "cadc_top"):
        reports = [json.load(open(folder / "signoff" / level / "report.json")) for folder in (args.first, args.second)]
        figures = [report["figures"] for report in reports]
        names = sorted(set(figures[0]) | set(figures[1]))
        changed = [name for name in names if figures[0].get(name) != figures[1].get(name)]
        print(f"{level}: {reports[0]['verdict']} and {reports[1]['verdict']}, "
              f"{len(names) - len(changed)} of {len(names)} figures equal")
        for name in changed:
            timing = name.endswith("_s")
            differences += not timing
            print(f"  {name}: {figures[0].get(name)} and {figures[1].get(name)}{' (run time)' if timing else ''}")
        checks = [{name: check["status"] for name, check in report["checks"].items()} for report in reports]
        for name in sorted(set(checks[0]) | set(checks[1])):
            if checks[0].get(name) != checks[1].get(name):
                differences += 1
                print(f"  check {name}: {checks[0].get(name)} and {checks[1].get(name)}")

    # Databases and netlists
    for path in DATABASES:
        same = sha256(args.first / path) == sha256(args.second / path)
        differences += not same
        print(f"{path}: {'same sha256' if same else 'DIFFERS'}")

    # Hand-off views
    manifest = args.first / "views" / "MANIFEST.txt"
    for line in open(manifest):
        match = re.match(r"^(\S+/\S+)\s+\d+\s+[0-9a-f]{64}", line)
        if not match:
            continue
        name = match.group(1)
        first, second = args.first / "views" / name, args.second / "views" / name
        if sha256(first) == sha256(second):
            result = "same sha256"
        elif name.endswith(".gds"):
            result = same_layout(first, second)
        else:
            result = same_text(first, second)
        differences += result.isupper() or "missing" in result
        print(f"views/{name}: {result}")

    # Own checks and the verdict lines of make signoff
    for log in OWN_LOGS:
        verdicts = [[line for line in open(folder / log) if line.startswith(("PASS", "FAIL"))]
                    for folder in (args.first, args.second)]
        same = verdicts[0] == verdicts[1]
        differences += not same
        print(f"{log}: {'same verdict line' if same else 'VERDICTS DIFFER'}")
    lines = [verdict_lines(log) for log in (args.first_log, args.second_log)]
    print(f"make signoff logs: {len(lines[0])} and {len(lines[1])} verdict lines, "
          f"{'the same' if lines[0] == lines[1] else 'DIFFERENT'}")
    if lines[0] != lines[1]:
        differences += 1
        for line in list(difflib.unified_diff(lines[0], lines[1], lineterm="", n=0))[:40]:
            print(f"  {line}")

    print(f"{differences} differences beyond run times")


if __name__ == "__main__":
    main()
