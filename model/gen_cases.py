#!/usr/bin/env python3
"""Write the testbench case files to tests/cases (run: python3 model/gen_cases.py)."""

import argparse
import copy
import pathlib
import random
import sys

from cadc_model import (BANKS, COLUMNS, GAIN_NOMINAL, GROUPS, WORDS,
                        REG_ACC_ADDR, REG_ACC_DATA_HI, REG_ACC_DATA_LO, REG_BLACK,
                        REG_CAL, REG_CLEAR, REG_DGAIN, REG_ERROR_COUNT, REG_ID,
                        OP_READ, OP_WRITE, CadcBlock, RingController, RowSet,
                        corrupt_crc, make_frame, pack_bus, pack_word,
                        unpack_pixels, unpack_word)
from converter import Converters, Scene

SEED = 11

ROW_SET = RowSet(black=0x0120, dgain=0x4CC, cal_en=1)

# Row 0 starts the count, rows 1 to 61 only move it, so that row 63 is
# the cal_step row and row 64 wraps to index 0.
FULL_ROWS = {0, 62, 63, 64, 65}
ROW_COUNT = 66

CTRL_FULL = 0x1
CTRL_FIRST = 0x2

# Files written by main
CASE_FILES = ("model_rows_info.hex", "model_rows_ctrl.hex", "model_rows_samples.hex",
              "model_rows_pixels.hex", "ring_frames.hex")


def row_scene():
    """Lit scene with a gradient across the row, one highlight and one dark patch."""
    gradient = Scene(level=3000.0, column_slope=2.5, row_slope=0.5)

    def level(column, row):
        if 1024 <= column < 1040:
            return 30000.0
        if 2048 <= column < 2064:
            return 0.0
        return gradient.value(column, row)

    return level


def true_gains(seed):
    spread = random.Random(seed)
    return [GAIN_NOMINAL * (1.0 + spread.uniform(-0.02, 0.02)) for _ in range(COLUMNS)]


def bus_words(converters, level, row):
    words = []
    for group in range(GROUPS):
        pairs = [converters.column_pair(16 * group + bank, level(16 * group + bank, row))
                 for bank in range(BANKS)]
        words.append(pack_bus([reset for reset, _ in pairs]))
        words.append(pack_bus([signal for _, signal in pairs]))
    return words


def make_rows(seed):
    converters = Converters(seed, true_gains(seed + 1), noise=1.0, offset_rms=3.0)
    level = row_scene()
    block = CadcBlock()
    block.receive_set(ROW_SET)

    controls = []
    row_words = []
    pixels = []
    for row in range(ROW_COUNT):
        first = row == 0
        full = row in FULL_ROWS
        controls.append((CTRL_FIRST if first else 0) | (CTRL_FULL if full else 0))
        words = bus_words(converters, level, row) if full else []
        if row == 63:
            before_step = copy.deepcopy(block)
        if row == 64:
            after_step = copy.deepcopy(block)
        row_words.append(words)
        pixels.extend(block.row(words, first))

    check_step(before_step, after_step, row_words)
    samples = [word for words in row_words for word in words]
    return controls, samples, pixels


def check_step(before_step, after_step, row_words):
    """Make sure that row 63 moved gains and that rows 64 and 65 show it."""
    stepped = 0
    held = copy.deepcopy(after_step)
    for bank in range(BANKS):
        for word in range(WORDS):
            gain_before = unpack_word(before_step.banks[bank][word])[0]
            gain_after, acc = unpack_word(after_step.banks[bank][word])
            stepped += gain_before != gain_after
            held.banks[bank][word] = pack_word(gain_before, acc)

    changed = 0
    for row in (64, 65):
        expected = after_step.row(row_words[row])
        with_old_gains = held.row(row_words[row])
        for transfer, other in zip(expected, with_old_gains):
            changed += sum(a != b for a, b in zip(unpack_pixels(transfer), unpack_pixels(other)))

    print(f"gen_cases: {stepped} gains stepped at row 63, "
          f"{changed} pixels of rows 64 and 65 differ because of it")
    if stepped == 0 or changed == 0:
        sys.exit("gen_cases: the cal_step row would not be tested")


def make_ring_frames():
    ring = RingController()
    frames = []

    def send(frame):
        frames.append((frame, ring.forward(frame)))

    def read(reg, data=0x0000):
        send(make_frame(OP_READ, reg, data))

    def write(reg, data):
        send(make_frame(OP_WRITE, reg, data))

    read(REG_ID)
    read(0x7F, 0xFFFF)
    write(REG_ID, 0x0000)
    read(REG_ID)

    write(REG_BLACK, 0x1234)
    read(REG_BLACK)

    write(REG_DGAIN, 0xFABC)
    write(REG_CAL, 0xFFFE)
    read(REG_DGAIN)
    read(REG_CAL)

    write(REG_ACC_ADDR, 0xF5A7)
    write(REG_ACC_DATA_LO, 0xBEEF)
    write(REG_ACC_DATA_HI, 0x1357)
    read(REG_ACC_ADDR)
    read(REG_ACC_DATA_LO)
    read(REG_ACC_DATA_HI)

    # Failing frames
    send(corrupt_crc(make_frame(OP_WRITE, REG_BLACK, 0x5555)))
    read(REG_BLACK)
    read(REG_ERROR_COUNT)
    send(corrupt_crc(make_frame(OP_READ, REG_DGAIN, 0xA5A5)))

    # Other op values pass unchanged and are not applied
    send(make_frame(0x33, REG_BLACK, 0x9999))
    read(REG_BLACK)
    read(REG_ERROR_COUNT)

    write(REG_CLEAR, 0x0001)
    read(REG_ERROR_COUNT)
    return frames


def write_lines(path, lines):
    path.write_text("".join(line + "\n" for line in lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=pathlib.Path,
                        default=pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases")
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)

    controls, samples, pixels = make_rows(SEED)

    write_lines(args.out / "model_rows_info.hex", [
        f"{ROW_COUNT:08x}",
        f"{ROW_SET.black:08x}",
        f"{ROW_SET.dgain:08x}",
        f"{ROW_SET.cal_en:08x}",
    ])
    write_lines(args.out / "model_rows_ctrl.hex", [f"{word:08x}" for word in controls])
    write_lines(args.out / "model_rows_samples.hex", [f"{word:068x}" for word in samples])
    write_lines(args.out / "model_rows_pixels.hex", [f"{word:056x}" for word in pixels])
    write_lines(args.out / "ring_frames.hex",
                [f"{frame_in:010x}{frame_out:010x}" for frame_in, frame_out in make_ring_frames()])

    print(f"gen_cases: {ROW_COUNT} rows, {len(samples)} bus words, {len(pixels)} transfers")


if __name__ == "__main__":
    main()
