#!/usr/bin/env python3
"""Placed-cell estimate from Yosys statistics, without ABC's buffers.

Arguments are LABEL=SYNTH_STAT pairs, with an optional xN after the label
for a level that is placed N times (cadc_tile x4=...).
"""

import re
import sys

BUFFER = re.compile(r"sg13g2_buf_\d+$")
KIT_CELL = re.compile(r"sg13g2_\w+$")
FLOP = re.compile(r"sg13g2_s?dfr\w+$")


def design_hierarchy(path):
    """Cell counts and areas of the kit's cells, submodules included."""
    with open(path) as handle:
        text = handle.read()
    # A hierarchical netlist ends with the totals of the whole design; a flat
    # one has a single table.
    start = max(text.find("=== design hierarchy ==="), 0)
    cells = {}
    for line in text[start:].splitlines():
        fields = line.split()
        if len(fields) == 3 and fields[0].isdigit() and KIT_CELL.match(fields[2]):
            cells[fields[2]] = (int(fields[0]), float(fields[1]))
    if not cells:
        raise ValueError(f"{path} lists no cells of the kit")
    return cells


def main(arguments):
    rows = []
    total = 0
    for argument in arguments:
        label, path = argument.split("=", 1)
        copies = 1
        if " x" in label:
            label, factor = label.split(" x")
            copies = int(factor)
        cells = design_hierarchy(path)
        count = sum(number for number, _ in cells.values())
        area = sum(area for _, area in cells.values())
        buffers = sum(number for name, (number, _) in cells.items() if BUFFER.match(name))
        buffer_area = sum(area for name, (_, area) in cells.items() if BUFFER.match(name))
        flops = sum(number for name, (number, _) in cells.items() if FLOP.match(name))
        placed = count - buffers
        total += copies * placed
        rows.append((label, copies, count, buffers, placed, flops, area - buffer_area))

    print(f"{'level':<22} {'copies':>6} {'cells':>8} {'ABC buffers':>12} {'placed':>8} {'flops':>6} {'area um2':>10}")
    for label, copies, count, buffers, placed, flops, area in rows:
        print(f"{label:<22} {copies:>6} {count:>8} {buffers:>12} {placed:>8} {flops:>6} {area:>10.0f}")
    print(f"placed cells in all, counting each copy: {total}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
