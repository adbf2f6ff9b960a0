"""Behavioural column converter, only used to make realistic samples."""

import math
import random

from cadc_model import COLUMNS, GAIN_NOMINAL, clamp, pack_sample

COARSE_MAX = 127
RESIDUE_MAX = 511

# The residue of a nominal step spans 256 codes. We centre it in the
# 9-bit range so that the dither of a quarter step and some gain error
# still fit before the clamp.
RESIDUE_OFFSET = 128


def convert(level, true_gain, dither, offset=RESIDUE_OFFSET):
    """One sample of an analog level given in residue LSBs.

    The true step is true_gain / 16 LSBs (true_gain in the Q14.4 units of
    G). The dither of a quarter step is added after the last coarse
    comparison, so it shows only in the residue.
    """
    step = true_gain / 16
    coarse = clamp(math.floor(level / step), 0, COARSE_MAX)
    quarter = step / 4
    residue_level = level - coarse * step + offset + (quarter if dither else -quarter)
    residue = clamp(math.floor(residue_level), 0, RESIDUE_MAX)
    return pack_sample(coarse, residue, dither)


class Scene:
    """Analog signal level per column and row, in residue LSBs."""

    def __init__(self, level, column_slope=0.0, row_slope=0.0):
        self.level = level
        self.column_slope = column_slope
        self.row_slope = row_slope

    def value(self, column, row):
        return self.level + self.column_slope * column + self.row_slope * row


class Converters:
    """The column converters of a row, each with its own true gain S.

    Every column also has a fixed offset of its reset level, drawn once from
    a Gaussian of offset_rms residue LSBs, and every sample has its own noise.
    """

    def __init__(self, seed, true_gains=None, noise=1.0, reset_level=8.0, offset_rms=3.0):
        self.random = random.Random(seed)
        self.true_gains = list(true_gains) if true_gains else [GAIN_NOMINAL] * COLUMNS
        self.noise = noise
        self.reset_level = reset_level
        self.offsets = [self.random.gauss(0.0, offset_rms) for _ in range(COLUMNS)]

    def sample(self, column, level):
        dither = self.random.getrandbits(1)
        noisy = level + self.random.gauss(0.0, self.noise)
        return convert(noisy, self.true_gains[column], dither)

    def column_pair(self, column, signal_level):
        """Reset and signal sample of one column in one row."""
        reset_level = self.reset_level + self.offsets[column]
        reset_sample = self.sample(column, reset_level)
        signal_sample = self.sample(column, reset_level + signal_level)
        return reset_sample, signal_sample
