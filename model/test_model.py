"""Tests of the reference model (run: python3 -m unittest discover -s model)."""

import filecmp
import functools
import pathlib
import statistics
import subprocess
import sys
import tempfile
import unittest

import numpy as np

from cadc_model import (ACC_MAX, ACC_MIN, BANKS, COLUMNS, GAIN_MAX, GAIN_NOMINAL,
                        INIT_WORD, OP_READ, OP_WRITE, P_BITS, PIXEL_MAX, Q_BITS,
                        REG_ACC_ADDR, REG_ACC_CMD, REG_ACC_DATA_HI, REG_ACC_DATA_LO,
                        REG_ACC_STATUS, REG_BLACK, REG_CAL, REG_CLEAR, REG_COMMIT,
                        REG_DGAIN, REG_ERROR_COUNT, REG_ID, REG_STATUS, ROW_CYCLES,
                        V_BITS, CadcBlock, Lane, RingController, RowSet, cal_term,
                        cal_update, corrupt_crc, crc8, crc8_bits, fits_signed,
                        frame_passes, lane_row, make_frame, pack_bus, pack_sample,
                        pack_word, pixel, pixel_before_gain, reference_update,
                        round_saturate, sample_value, scaled, sign, split_frame,
                        unpack_bus, unpack_pixels, unpack_word)
from converter import COARSE_MAX, RESIDUE_MAX, RESIDUE_OFFSET, Converters, Scene, convert
from gen_cases import CASE_FILES

MODEL_DIR = pathlib.Path(__file__).resolve().parent
CASES_DIR = MODEL_DIR.parent / "tests" / "cases"


class CrcTest(unittest.TestCase):

    def test_check_value(self):
        self.assertEqual(crc8(b"123456789"), 0xDA)

    def test_bits_match_bytes(self):
        self.assertEqual(crc8_bits(0x31323334, 32), crc8(b"1234"))

    def test_wrong_model_is_detected(self):
        # Same CRC with the initial value of 0 instead of 0xFF
        self.assertNotEqual(crc8_bits(int.from_bytes(b"123456789", "big"), 72, crc=0), 0xDA)

    def test_frame_check(self):
        frame = make_frame(OP_WRITE, REG_BLACK, 0x1234)
        self.assertTrue(frame_passes(frame))
        self.assertFalse(frame_passes(corrupt_crc(frame)))
        for bit in range(40):
            self.assertFalse(frame_passes(frame ^ (1 << bit)), f"bit {bit} flip not seen")


class ArithmeticTest(unittest.TestCase):

    def test_worked_example(self):
        signal = pack_sample(10, 200, 1)
        reset = pack_sample(0, 130, 0)
        self.assertEqual(sample_value(signal, 4096), 43136)
        self.assertEqual(sample_value(reset, 4096), 3104)
        y, p = pixel(reset, signal, 4096, 0, 1024)
        self.assertEqual(p, 40032)
        self.assertEqual(y, 1251)

    def test_extremes_fit_widths(self):
        gains = (0, 1, GAIN_NOMINAL, GAIN_MAX)
        values = [sample_value(pack_sample(c, r, d), g)
                  for c in (0, 127) for r in (0, 511) for d in (0, 1) for g in gains]
        self.assertEqual(max(values), 33365872)
        self.assertEqual(min(values), -65535)
        for v in values:
            self.assertTrue(fits_signed(v, V_BITS), v)

        p_values = [pixel_before_gain(vs, vr, b)
                    for vs in (min(values), max(values))
                    for vr in (min(values), max(values))
                    for b in (-32768, 32767)]
        self.assertEqual(max(abs(p) for p in p_values), 33464175)
        for p in p_values:
            self.assertTrue(fits_signed(p, P_BITS), p)
            for k in (0, 1, 1024, 4095):
                q = scaled(p, k)
                self.assertLess(abs(q), 1 << 37)
                self.assertTrue(fits_signed(q, Q_BITS), q)

    def test_round_half_up(self):
        self.assertEqual(round_saturate(16384), 1)
        self.assertEqual(round_saturate(16383), 0)
        self.assertEqual(round_saturate(3 * 16384), 2)
        self.assertEqual(round_saturate(-16384), 0)
        self.assertEqual(round_saturate(5 * 16384), 3)
        self.assertEqual(pixel(pack_sample(0, 0, 0), pack_sample(0, 1, 0), 4096, 0, 1024)[0], 1)

    def test_saturation(self):
        self.assertEqual(round_saturate(-(1 << 37)), 0)
        self.assertEqual(round_saturate(-1), 0)
        self.assertEqual(round_saturate(PIXEL_MAX << 15), PIXEL_MAX)
        self.assertEqual(round_saturate((PIXEL_MAX << 15) + 16384), PIXEL_MAX)
        self.assertEqual(round_saturate((1 << 37) - 1), PIXEL_MAX)
        bright = pixel(pack_sample(0, 0, 1), pack_sample(127, 511, 0), GAIN_MAX, -32768, 4095)
        dark = pixel(pack_sample(127, 511, 0), pack_sample(0, 0, 1), GAIN_MAX, 32767, 4095)
        self.assertEqual(bright[0], PIXEL_MAX)
        self.assertEqual(dark[0], 0)

    def test_black_level_is_signed(self):
        reset = pack_sample(0, 130, 0)
        signal = pack_sample(10, 200, 1)
        row_set = RowSet(black=0xFFF0, dgain=1024, cal_en=0)
        pixels, _, _ = lane_row([(reset, signal)], [INIT_WORD], row_set, False)

        # 0xFFF0 is -1.0, so p is 40,048 and y is 1,251.5 rounded up
        self.assertEqual(pixels[0], 1252)


class CalibrationTest(unittest.TestCase):

    def test_term(self):
        # Steps of 8 counts, rounded down, then made odd
        self.assertEqual(cal_term(1010, 1000, 1), 3)
        self.assertEqual(cal_term(1010, 1000, 0), -3)
        self.assertEqual(cal_term(990, 1000, 1), -3)
        self.assertEqual(cal_term(990, 1000, 0), 3)
        self.assertEqual(cal_term(1007, 1000, 1), 1)
        self.assertEqual(cal_term(1008, 1000, 1), 3)
        self.assertEqual(cal_term(7, 7, 1), 1)
        self.assertEqual(cal_term(7, 7, 0), -1)
        self.assertEqual(cal_term(6, 7, 1), -1)

    def test_term_is_odd(self):
        for difference in range(-600, 601):
            for dither in (0, 1):
                term = cal_term(1000 + difference, 1000, dither)
                self.assertEqual(term % 2, 1, difference)
                self.assertLessEqual(abs(term), 127, difference)

    def test_term_clamp(self):
        self.assertEqual(cal_term(1503, 1000, 1), 125)
        self.assertEqual(cal_term(1504, 1000, 1), 127)
        self.assertEqual(cal_term(1512, 1000, 1), 127)
        self.assertEqual(cal_term(496, 1000, 1), -125)
        self.assertEqual(cal_term(495, 1000, 1), -127)
        self.assertEqual(cal_term(487, 1000, 1), -127)
        self.assertEqual(cal_term(487, 1000, 0), 127)
        self.assertEqual(cal_term(33365872, -65535, 0), -127)
        self.assertEqual(cal_term(-65535, 33365872, 0), 127)

    def test_reference_shift_is_arithmetic(self):
        self.assertEqual(reference_update(100, 132), 102)
        self.assertEqual(reference_update(100, 115), 100)
        self.assertEqual(reference_update(100, 116), 101)

        # Negative steps round down, a division towards zero would give 100, 99 and 99
        self.assertEqual(reference_update(100, 99), 99)
        self.assertEqual(reference_update(100, 84), 99)
        self.assertEqual(reference_update(100, 83), 98)

    def test_reference_step_is_clamped(self):
        self.assertEqual(reference_update(100, 611), 131)
        self.assertEqual(reference_update(100, 612), 131)
        self.assertEqual(reference_update(100, 100000), 131)
        self.assertEqual(reference_update(100, -404), 68)
        self.assertEqual(reference_update(100, -100000), 68)

    def test_reference_stays_in_range(self):
        low = pack_sample(0, 0, 1)
        high = pack_sample(127, 511, 0)
        lane = Lane(RowSet(), False)
        pattern = [high] * 40 + [low] * 40 + [high, low] * 20 + [low] * 3 + [high] * 3
        for sample in pattern:
            lane.reset_sample(sample, GAIN_MAX)
            self.assertTrue(-65535 <= lane.reference <= 33365872, lane.reference)
            self.assertTrue(fits_signed(lane.reference, V_BITS))

    def test_sign_of_zero(self):
        self.assertEqual(sign(0), 0)
        self.assertEqual(cal_update(5000, 0, 1, 1, 1, True), (5000, 1))
        self.assertEqual(cal_update(5000, 1, -1, 0, 1, True), (5000, 0))
        self.assertEqual(cal_update(5000, 1, 99, 1, 1, True), (5000, 1))

    def test_term_counts_on_opposite_dither(self):
        self.assertEqual(cal_update(5000, 4, 7, 0, 1, False), (5000, 4))
        self.assertEqual(cal_update(5000, 4, 7, 1, 1, False), (5000, 11))
        self.assertEqual(cal_update(5000, 11, -7, 1, 1, False), (5000, 11))
        self.assertEqual(cal_update(5000, 11, -7, 0, 1, False), (5000, 4))

    def test_step(self):
        self.assertEqual(cal_update(5000, 2, 3, 1, 1, True), (5001, 1))
        self.assertEqual(cal_update(5000, -4, 1, 1, 1, True), (4999, 1))
        self.assertEqual(cal_update(5000, 3, -9, 0, 1, True), (4999, 0))
        self.assertEqual(cal_update(5000, 3, 1, 0, 1, False), (5000, 4))

        # -1 is a sum of -1 with bit 0 set, so the gain steps down
        self.assertEqual(cal_update(5000, 0, -1, 1, 1, True), (4999, 1))

    def test_gain_saturation(self):
        self.assertEqual(cal_update(GAIN_MAX, 100, 1, 1, 1, True), (GAIN_MAX, 1))
        self.assertEqual(cal_update(0, -100, -1, 1, 1, True), (0, 1))

    def test_accumulator_saturation(self):
        self.assertEqual(cal_update(5000, ACC_MAX, 1, 0, 1, False), (5000, ACC_MAX))
        self.assertEqual(cal_update(5000, ACC_MIN, -1, 1, 1, False), (5000, ACC_MIN))
        self.assertEqual(cal_update(5000, ACC_MAX, -1, 0, 1, False), (5000, ACC_MAX - 1))

    def test_enable_clear(self):
        for step in (False, True):
            self.assertEqual(cal_update(5000, 17, 1, 0, 0, step), (5000, 17))

    def test_word_format(self):
        self.assertEqual(INIT_WORD, 4096 << 14)
        self.assertEqual(unpack_word(pack_word(GAIN_MAX, ACC_MIN)), (GAIN_MAX, ACC_MIN))
        self.assertEqual(pack_word(1, -1), (1 << 14) | 0x3FFF)

    # Reset values at G = 4096: 3,104, then 3,120 and 3,088 with m at 3,105.
    # Bit 0 of the third word is set, so its negative dither counts.
    RESETS = [pack_sample(0, 130, 0), pack_sample(0, 259, 1), pack_sample(0, 129, 0)]
    WORDS = [INIT_WORD, INIT_WORD, pack_word(GAIN_NOMINAL, 1)]

    def test_first_reset_after_core_reset(self):
        signal = pack_sample(10, 200, 1)
        pairs = [(reset, signal) for reset in self.RESETS]
        _, words, reference = lane_row(pairs, self.WORDS, RowSet(0, 1024, 1), False)
        self.assertEqual([unpack_word(word)[1] for word in words], [0, 5, 6])
        self.assertEqual(reference, 3103)

    def test_reference_from_caller(self):
        # With m at 3,100 the terms are -1, +5 and +3, and m goes 3,100, 3,101, 3,100.
        # The first one does not count, its dither matches bit 0 of its word.
        signal = pack_sample(10, 200, 1)
        pairs = [(reset, signal) for reset in self.RESETS]
        _, words, reference = lane_row(pairs, self.WORDS, RowSet(0, 1024, 1), False,
                                       reference=3100)
        self.assertEqual([unpack_word(word)[1] for word in words], [0, 5, 4])
        self.assertEqual(reference, 3100)

    def test_signal_does_not_count(self):
        signals = [pack_sample(10, 200, 1), pack_sample(90, 17, 0), pack_sample(3, 400, 1)]
        _, words, _ = lane_row(list(zip(self.RESETS, signals)), self.WORDS,
                               RowSet(0, 1024, 1), False)
        self.assertEqual([unpack_word(word)[1] for word in words], [0, 5, 6])

    def test_reference_follows_with_enable_clear(self):
        lane = Lane(RowSet(0, 1024, 0), True)
        word = pack_word(GAIN_NOMINAL, 17)
        signal = pack_sample(10, 200, 1)
        written = [lane.column(reset, signal, word)[1] for reset in self.RESETS]
        self.assertEqual(written, [word] * 3)
        self.assertEqual(lane.reference, 3103)

    def test_reset_without_signal_moves_reference(self):
        lane = Lane(RowSet(0, 1024, 1), False)
        lane.reset_sample(self.RESETS[0], GAIN_NOMINAL)
        _, term = lane.reset_sample(self.RESETS[1], GAIN_NOMINAL)
        self.assertEqual(term, 5)
        self.assertEqual(lane.reference, 3105)


class BlockTest(unittest.TestCase):

    def reset_sample(self, bank, residue, flip):
        # flip swaps the dither and moves the residue by a quarter step, so the
        # reset value stays the same
        dither = (bank + flip) & 1
        return pack_sample(0, residue + flip * (128 if dither else -128), dither)

    def full_row(self, coarse=3, reset_residue=130, flip=0):
        words = []
        for group in range(ROW_CYCLES // 2):
            words.append(pack_bus([self.reset_sample(bank, reset_residue, flip)
                                   for bank in range(BANKS)]))
            words.append(pack_bus([pack_sample(coarse, 200 + group % 7, group & 1)
                                   for bank in range(BANKS)]))
        return words

    def test_initial_banks(self):
        block = CadcBlock()
        self.assertTrue(all(word == INIT_WORD for bank in block.banks for word in bank))

    def test_row_counter(self):
        block = CadcBlock()
        block.row_sync(first=True)
        self.assertEqual(block.row_index, 0)
        for expected in range(1, 64):
            block.row_sync(first=False)
            self.assertEqual(block.row_index, expected)
            self.assertEqual(block.cal_step, expected == 63)
        block.row_sync(first=False)
        self.assertEqual(block.row_index, 0)
        block.row_sync(first=False)
        block.row_sync(first=True)
        self.assertEqual(block.row_index, 0)

    def test_no_rows_without_set(self):
        block = CadcBlock()
        self.assertEqual(block.row(self.full_row(), first=True), [])
        self.assertEqual(block.early_sample, 1)

    def test_full_row(self):
        block = CadcBlock()
        block.receive_set(RowSet(0, 1024, 1))
        transfers = block.row(self.full_row(), first=True)
        self.assertEqual(len(transfers), 256)
        self.assertEqual(block.short_row, 0)

        # Column 16 * g + b is pixel b of transfer g and word g of bank b
        reset = pack_sample(0, 130, 5 & 1)
        signal = pack_sample(3, 200 + 9 % 7, 9 & 1)
        expected, _ = pixel(reset, signal, 4096, 0, 1024)
        self.assertEqual(unpack_pixels(transfers[9])[5], expected)

    def test_short_row(self):
        block = CadcBlock()
        block.receive_set(RowSet(0, 1024, 1))
        words = self.full_row()[:7]
        before = [list(bank) for bank in block.banks]
        transfers = block.row(words, first=True)
        self.assertEqual(len(transfers), 3)
        self.assertEqual([bank[3] for bank in block.banks], [bank[3] for bank in before])
        block.row([], first=False)
        self.assertEqual(block.short_row, 1)

    def test_reference_per_lane(self):
        # Every lane sees one reset value, but even and odd lanes differ by 2,048.
        # Only the odd banks count their terms of +1, after the first column.
        block = CadcBlock()
        block.receive_set(RowSet(0, 1024, 1))
        block.row(self.full_row(), first=True)
        self.assertEqual(self.accumulators(block, 0), [0] * 16)
        for word in (1, 2, 255):
            self.assertEqual(self.accumulators(block, word), [0, 1] * 8)

    def accumulators(self, block, word):
        return [unpack_word(bank[word])[1] for bank in block.banks]

    def test_reference_carries_across_rows(self):
        # One residue code higher is 16 counts. The first column gets a term of 5,
        # the later ones 3 for 15 counts, because m moves one count and then stays.
        # The second row flips the dithers, so that the words of the odd banks,
        # which took +1 in the first row, count as well.
        block = CadcBlock()
        block.receive_set(RowSet(0, 1024, 1))
        block.row(self.full_row(), first=True)
        block.row(self.full_row(reset_residue=131, flip=1))
        self.assertEqual(self.accumulators(block, 0), [5, 0] * 8)
        for word in (1, 2, 255):
            self.assertEqual(self.accumulators(block, word), [3, -2] * 8)

    def test_reference_survives_empty_rows(self):
        block = CadcBlock()
        block.receive_set(RowSet(0, 1024, 1))
        block.row(self.full_row(), first=True)
        for _ in range(3):
            block.row([])
        block.row(self.full_row(reset_residue=131, flip=1))
        self.assertEqual(self.accumulators(block, 0), [5, 0] * 8)

    def test_core_reset_clears_reference(self):
        block = CadcBlock()
        block.receive_set(RowSet(0, 1024, 1))
        block.row(self.full_row(), first=True)
        block.reset()
        self.assertEqual(block.references, [None] * BANKS)
        block.receive_set(RowSet(0, 1024, 1))
        block.row(self.full_row(reset_residue=131), first=True)
        self.assertEqual(self.accumulators(block, 0), [0] * 16)
        self.assertEqual(self.accumulators(block, 1), [0, 1] * 8)

    def test_reset_ending_short_row_moves_reference(self):
        # The last reset sample is 256 counts higher and lifts m by 16, so the
        # first columns of the next row are 16 and 15 counts below m and take
        # terms of -3 for a positive dither. With m left in place it would be +1.
        block = CadcBlock()
        block.receive_set(RowSet(0, 1024, 1))
        words = self.full_row()[:7]
        words[6] = self.full_row(reset_residue=146)[6]
        block.row(words, first=True)
        block.row(self.full_row(flip=1))
        self.assertEqual(self.accumulators(block, 0), [-3, 0] * 8)
        self.assertEqual(self.accumulators(block, 1), [-3, 4] * 8)

    def test_long_row(self):
        block = CadcBlock()
        block.receive_set(RowSet(0, 1024, 1))
        transfers = block.row(self.full_row() + self.full_row()[:2], first=True)
        self.assertEqual(len(transfers), 256)
        self.assertEqual(block.long_row, 1)

    def test_back_to_back_dropped(self):
        # The signal sample of group 2 comes in the cycle after its reset sample
        # and is dropped. The row goes on as if it had not come, so the reset
        # sample of group 3 is taken as the signal sample of group 2.
        words = self.full_row()
        cycles = [14 + 2 * index for index in range(len(words))]
        cycles[5] = cycles[4] + 1
        block = CadcBlock()
        block.receive_set(RowSet(0, 1024, 1))
        transfers = block.row(words, first=True, cycles=cycles)
        self.assertEqual(block.back_to_back, 1)
        self.assertEqual(len(transfers), 255)

        without = CadcBlock()
        without.receive_set(RowSet(0, 1024, 1))
        self.assertEqual(transfers, without.row(words[:5] + words[6:], first=True))
        self.assertEqual(block.banks, without.banks)
        self.assertEqual(block.references, without.references)

        block.row([])
        self.assertEqual(block.short_row, 1)
        self.assertEqual(block.early_sample + block.long_row, 0)

    def test_back_to_back_runs(self):
        # Every valid cycle right after a taken one is dropped, not every second one
        words = self.full_row()[:8]
        block = CadcBlock()
        block.receive_set(RowSet(0, 1024, 1))
        transfers = block.row(words, first=True, cycles=[20, 21, 22, 23, 24, 30, 31, 33])
        self.assertEqual(block.taken, 5)
        self.assertEqual(len(transfers), 2)
        self.assertEqual(block.back_to_back, 1)

    def test_back_to_back_at_four_lanes(self):
        words = self.full_row()
        cycles = list(range(14, 14 + len(words)))
        block = CadcBlock(lanes=4)
        block.receive_set(RowSet(0, 1024, 1))
        self.assertEqual(len(block.row(words, first=True, cycles=cycles)), 256)
        self.assertEqual(block.back_to_back, 0)

    def test_long_row_before_back_to_back(self):
        # A valid cycle right after the 512th taken one is a long row
        words = self.full_row() + self.full_row()[:1]
        cycles = [2 * index for index in range(len(words) - 1)] + [2 * len(words) - 3]
        block = CadcBlock()
        block.receive_set(RowSet(0, 1024, 1))
        self.assertEqual(len(block.row(words, first=True, cycles=cycles)), 256)
        self.assertEqual(block.long_row, 1)
        self.assertEqual(block.back_to_back, 0)

    def test_set_switches_at_row_sync(self):
        block = CadcBlock()
        block.receive_set(RowSet(0, 1024, 0))
        first = block.row(self.full_row(), first=True)
        block.receive_set(RowSet(0, 2048, 0))
        self.assertEqual(block.set_in_use.dgain, 1024)
        second = block.row(self.full_row(), first=False)
        reset = pack_sample(0, 130, 0)
        signal = pack_sample(3, 200, 0)
        self.assertEqual(unpack_pixels(first[0])[0], pixel(reset, signal, 4096, 0, 1024)[0])
        self.assertEqual(unpack_pixels(second[0])[0], pixel(reset, signal, 4096, 0, 2048)[0])


class RingTest(unittest.TestCase):

    def setUp(self):
        self.core = CadcBlock()
        self.ring = RingController(self.core)

    def read(self, reg):
        out = self.ring.forward(make_frame(OP_READ, reg, 0))
        self.assertTrue(frame_passes(out))
        return split_frame(out)[2]

    def write(self, reg, data):
        frame = make_frame(OP_WRITE, reg, data)
        self.assertEqual(self.ring.forward(frame), frame)

    def test_reset_values(self):
        expected = {REG_ID: 0xCADC, REG_ERROR_COUNT: 0, REG_BLACK: 0, REG_DGAIN: 0x400,
                    REG_CAL: 1, REG_ACC_ADDR: 0, REG_ACC_STATUS: 0, REG_CLEAR: 0,
                    REG_COMMIT: 0, 0x7F: 0}
        for reg, value in expected.items():
            self.assertEqual(self.read(reg), value, hex(reg))
        self.assertEqual(self.core.set_arrived, RowSet(0, 0x400, 1))
        self.assertEqual(self.read(REG_STATUS), 0x02)

    def test_write_masks(self):
        self.write(REG_DGAIN, 0xFABC)
        self.write(REG_CAL, 0xFFFE)
        self.write(REG_ACC_ADDR, 0xF5A7)
        self.write(REG_ID, 0)
        self.assertEqual(self.read(REG_DGAIN), 0x0ABC)
        self.assertEqual(self.read(REG_CAL), 0)
        self.assertEqual(self.read(REG_ACC_ADDR), 0x05A7)
        self.assertEqual(self.read(REG_ID), 0xCADC)

    def test_failing_frames(self):
        self.write(REG_BLACK, 0x1234)
        bad_write = corrupt_crc(make_frame(OP_WRITE, REG_BLACK, 0x5555))
        self.assertEqual(self.ring.forward(bad_write), bad_write)
        self.assertEqual(self.read(REG_BLACK), 0x1234)
        self.assertEqual(self.read(REG_ERROR_COUNT), 1)
        self.assertEqual(self.read(REG_STATUS) & 1, 1)

        # The count is read before the failing read frame itself counts
        out = self.ring.forward(corrupt_crc(make_frame(OP_READ, REG_ERROR_COUNT, 0xFFFF)))
        self.assertEqual(out, corrupt_crc(make_frame(OP_READ, REG_ERROR_COUNT, 1)))
        self.assertFalse(frame_passes(out))
        self.assertEqual(self.read(REG_ERROR_COUNT), 2)

        self.ring.cut()
        self.assertEqual(self.read(REG_ERROR_COUNT), 3)
        self.write(REG_CLEAR, 1)
        self.assertEqual(self.read(REG_ERROR_COUNT), 0)
        self.assertEqual(self.read(REG_STATUS) & 1, 0)

    def test_error_count_saturates(self):
        self.ring.error_count = 0xFFFE
        for _ in range(3):
            self.ring.forward(corrupt_crc(make_frame(OP_WRITE, REG_BLACK, 0)))
        self.assertEqual(self.read(REG_ERROR_COUNT), 0xFFFF)

    def test_other_op(self):
        frame = make_frame(0x33, REG_BLACK, 0x9999)
        self.assertEqual(self.ring.forward(frame), frame)
        self.assertEqual(self.read(REG_BLACK), 0)
        self.assertEqual(self.read(REG_ERROR_COUNT), 0)

    def test_commit(self):
        self.write(REG_BLACK, 0x0120)
        self.write(REG_DGAIN, 0x4CC)
        self.assertEqual(self.core.set_arrived, RowSet(0, 0x400, 1))
        self.write(REG_COMMIT, 0)
        self.assertEqual(self.core.set_arrived, RowSet(0x0120, 0x4CC, 1))

    def test_bank_access(self):
        self.write(REG_ACC_ADDR, 0x3A7)
        self.write(REG_ACC_DATA_HI, 0x1357)
        self.write(REG_ACC_DATA_LO, 0xBEEF)
        self.write(REG_ACC_CMD, 1)
        self.assertEqual(self.core.bank_read(3, 0xA7), 0x1357BEEF)
        self.assertEqual(self.read(REG_ACC_STATUS), 0x2)

        self.write(REG_ACC_ADDR, 0x000)
        self.write(REG_ACC_CMD, 0)
        self.assertEqual(self.read(REG_ACC_DATA_HI), INIT_WORD >> 16)
        self.assertEqual(self.read(REG_ACC_DATA_LO), INIT_WORD & 0xFFFF)

    def test_back_to_back_flag(self):
        self.core.row([pack_bus([0] * BANKS)] * 2, first=True, cycles=[20, 21])
        self.assertEqual(self.read(REG_STATUS), 0x42)
        self.write(REG_CLEAR, 0x003D)
        self.assertEqual(self.read(REG_STATUS), 0x42)
        self.write(REG_CLEAR, 0x0040)
        self.assertEqual(self.read(REG_STATUS), 0x02)

    def test_access_refused_before_ready(self):
        ring = RingController(None)
        ring.forward(make_frame(OP_WRITE, REG_ACC_CMD, 1))
        self.assertEqual(ring.read_register(REG_ACC_STATUS), 0x4)


def inverted_term(v_reset, reference, dither_reset):
    return -cal_term(v_reset, reference, dither_reset)


@functools.cache
def run_lane(level, column_slope, start_error, term_rule=cal_term, offset_rms=3.0,
             rows=7500, length=32, seed=7):
    """G - S of every column of one lane after each row.

    Every column starts at 4096 with a true gain S of 4096 / (1 + start_error).
    """
    columns = [5 + 16 * index for index in range(length)]
    true_gain = GAIN_NOMINAL / (1 + start_error)
    gains = [GAIN_NOMINAL] * COLUMNS
    for column in columns:
        gains[column] = true_gain
    converters = Converters(seed, gains, noise=1.0, offset_rms=offset_rms)
    scene = Scene(level, column_slope)
    row_set = RowSet(0, 1024, 1)
    words = [INIT_WORD] * length
    reference = None
    errors = []
    for row in range(rows):
        pairs = [converters.column_pair(column, scene.value(column, row)) for column in columns]
        _, words, reference = lane_row(pairs, words, row_set, row % 64 == 63, reference,
                                       term_rule)
        errors.append(tuple(unpack_word(word)[0] - true_gain for word in words))
    return tuple(errors)


def lane_means(errors):
    return [statistics.fmean(row) for row in errors]


def column_means(errors, rows):
    return [statistics.fmean(column) for column in zip(*errors[rows])]


class ConvergenceTest(unittest.TestCase):
    """Columns 1% off, 3 LSB rms reset offsets and 1 LSB noise, over 7,500 rows."""

    # About 8,000 pixel LSBs at unit digital gain, and a dark scene
    LIT = (16000.0, 0.05)
    DARK = (0.0, 0.0)

    # Bounds on G - S in LSB for the lane mean and the worst column, each
    # averaged over the window. With seeds 1 to 8 the lane mean reached at
    # most 3.3 and 2.2 and the worst column 11.9 and 9.1.
    WINDOWS = {
        "rows 4,000 to 4,499": (slice(4000, 4500), (6.0, 20.0)),
        "rows 7,000 to 7,499": (slice(7000, 7500), (4.0, 14.0)),
    }

    def trace(self, errors):
        return ", ".join(f"{error:+.1f}" for error in lane_means(errors)[499::500])

    def settled(self, errors, rows):
        columns = column_means(errors, rows)
        return statistics.fmean(columns), max(columns, key=abs)

    def check(self, scene, start_error):
        errors = run_lane(*scene, start_error)
        for name, (rows, (mean_bound, worst_bound)) in self.WINDOWS.items():
            mean, worst = self.settled(errors, rows)
            message = f"{name}, G - S every 500 rows: {self.trace(errors)}"
            self.assertLessEqual(abs(mean), mean_bound, message)
            self.assertLessEqual(abs(worst), worst_bound, message)

    def test_lit_high(self):
        self.check(self.LIT, +0.01)

    def test_lit_low(self):
        self.check(self.LIT, -0.01)

    def test_dark_high(self):
        self.check(self.DARK, +0.01)

    def test_dark_low(self):
        self.check(self.DARK, -0.01)

    def test_scene_does_not_matter(self):
        for start_error in (+0.01, -0.01):
            self.assertEqual(run_lane(*self.LIT, start_error), run_lane(*self.DARK, start_error))

    def test_inverted_sign_drifts_away(self):
        for start_error in (+0.01, -0.01):
            errors = run_lane(*self.LIT, start_error, inverted_term)
            start = lane_means(errors)[0]
            message = f"G - S every 500 rows: {self.trace(errors)}"
            for rows, (mean_bound, worst_bound) in self.WINDOWS.values():
                mean, worst = self.settled(errors, rows)
                self.assertGreater(abs(mean), mean_bound, message)
                self.assertGreater(abs(worst), worst_bound, message)
                self.assertGreater(abs(mean), abs(start) + 20, message)
                self.assertEqual(sign(mean), sign(start), message)


def convert_many(levels, true_gains, dither):
    """convert() for many columns at once, on numpy arrays."""
    steps = true_gains / 16
    coarse = np.clip(np.floor(levels / steps), 0, COARSE_MAX)
    quarter = np.where(dither == 1, steps / 4, -steps / 4)
    residue = np.clip(np.floor(levels - coarse * steps + RESIDUE_OFFSET + quarter), 0, RESIDUE_MAX)
    return dither << 16 | residue.astype(np.int64) << 7 | coarse.astype(np.int64)


SPREAD_COLUMNS = 256
SPREAD_ROWS = 6400
OUTLIER_COLUMN = 100


@functools.cache
def run_spread(outlier_steps=0, seed=3):
    """G - S of each column of one lane after 6,400 rows.

    Even columns start 1% high and odd ones 1% low. Every reset level has an
    offset from a Gaussian of 3 LSB rms and every sample 1 LSB of noise.
    The signal sample repeats the reset sample, since only the reset sample
    enters the term.
    """
    rng = np.random.default_rng(seed)
    true_gains = np.where(np.arange(SPREAD_COLUMNS) % 2 == 0,
                          GAIN_NOMINAL / 1.01, GAIN_NOMINAL / 0.99)
    levels = 8.0 + rng.normal(0.0, 3.0, SPREAD_COLUMNS)
    levels[OUTLIER_COLUMN] += outlier_steps * true_gains[OUTLIER_COLUMN] / 16
    row_set = RowSet(0, 1024, 1)
    words = [INIT_WORD] * SPREAD_COLUMNS
    reference = None
    for row in range(SPREAD_ROWS):
        dither = rng.integers(0, 2, SPREAD_COLUMNS)
        noisy = levels + rng.normal(0.0, 1.0, SPREAD_COLUMNS)
        samples = convert_many(noisy, true_gains, dither).tolist()
        _, words, reference = lane_row(list(zip(samples, samples)), words, row_set,
                                       row % 64 == 63, reference)
    return tuple(unpack_word(word)[0] - gain for word, gain in zip(words, true_gains.tolist()))


class ColumnSpreadTest(unittest.TestCase):
    """Every column of a lane after 6,400 rows, from 1% off.

    Over seeds 1 to 8 no column ended more than 10.6 LSB from S, with or
    without the outlier. We allow 2 of 256 columns (under 1%) beyond 12 LSB
    and none beyond 20 LSB.
    """

    FAR = 12.0
    FAR_COLUMNS = 2
    WORST = 20.0

    def check(self, errors):
        far = [index for index, error in enumerate(errors) if abs(error) > self.FAR]
        worst = max(errors, key=abs)
        message = (f"{len(far)} of {len(errors)} columns beyond {self.FAR:.0f} LSB "
                   f"({100 * len(far) / len(errors):.1f}%), worst {worst:+.1f} LSB")
        self.assertLessEqual(len(far), self.FAR_COLUMNS, message)
        self.assertLessEqual(abs(worst), self.WORST, message)

    def test_converter_twin(self):
        levels = np.array([-20.0, 0.0, 8.3, 63.9, 200.0, 255.5, 1000.0, 40000.0])
        gains = np.array([4055.4, 4096.0, 4137.4, 4096.0, 3900.0, 4000.0, 4137.4, 4096.0])
        for dither in (0, 1):
            expected = [convert(level, gain, dither) for level, gain in zip(levels, gains)]
            self.assertEqual(convert_many(levels, gains, np.full(8, dither)).tolist(), expected)

    def test_offset_columns(self):
        self.check(run_spread())

    def test_outlier_column(self):
        # Reset level four coarse steps above the neighbours. The outlier itself
        # cannot calibrate, but the columns after it in lane order must.
        errors = list(run_spread(outlier_steps=4))
        del errors[OUTLIER_COLUMN]
        self.check(errors)


class CaseFilesTest(unittest.TestCase):

    def read_hex(self, name):
        lines = (CASES_DIR / name).read_text().splitlines()
        return [int(line, 16) for line in lines]

    def replay(self, samples, pixels):
        """Return the first row whose pixels differ from the model, or None."""
        info = self.read_hex("model_rows_info.hex")
        controls = self.read_hex("model_rows_ctrl.hex")
        block = CadcBlock()
        block.receive_set(RowSet(info[1], info[2], info[3]))
        sample_index = 0
        pixel_index = 0
        for row, control in enumerate(controls[:info[0]]):
            count = ROW_CYCLES if control & 1 else 0
            transfers = block.row(samples[sample_index:sample_index + count], bool(control & 2))
            sample_index += count
            if transfers != pixels[pixel_index:pixel_index + len(transfers)]:
                return row
            pixel_index += len(transfers)
        self.assertEqual(sample_index, len(samples))
        self.assertEqual(pixel_index, len(pixels))
        return None

    def test_format(self):
        widths = {"model_rows_info.hex": 8, "model_rows_ctrl.hex": 8,
                  "model_rows_samples.hex": 68, "model_rows_pixels.hex": 56,
                  "ring_frames.hex": 20}
        for name, width in widths.items():
            for line in (CASES_DIR / name).read_text().splitlines():
                self.assertEqual(len(line), width, name)
                int(line, 16)

    def test_rows_replay(self):
        samples = self.read_hex("model_rows_samples.hex")
        pixels = self.read_hex("model_rows_pixels.hex")
        self.assertIsNone(self.replay(samples, pixels))

        broken = list(pixels)
        broken[256 * 2 + 17] ^= 1 << 20
        self.assertEqual(self.replay(samples, broken), 63)

    def test_ring_replay(self):
        ring = RingController()
        for line in (CASES_DIR / "ring_frames.hex").read_text().splitlines():
            value = int(line, 16)
            self.assertEqual(ring.forward(value >> 40), value & ((1 << 40) - 1), line)

    def test_files_are_current(self):
        # Other case files in the folder belong to other checks and are left alone
        with tempfile.TemporaryDirectory() as folder:
            subprocess.run([sys.executable, str(MODEL_DIR / "gen_cases.py"), "--out", folder],
                           check=True, capture_output=True)
            names = sorted(path.name for path in pathlib.Path(folder).iterdir())
            self.assertEqual(names, sorted(CASE_FILES))
            _, mismatch, errors = filecmp.cmpfiles(CASES_DIR, folder, names, shallow=False)
            self.assertEqual(mismatch + errors, [])


if __name__ == "__main__":
    unittest.main()
