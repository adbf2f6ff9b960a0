"""Bit-exact reference model of the column ADC back end."""

from dataclasses import dataclass

# Widths and limits
COARSE_BITS = 7
RESIDUE_BITS = 9
SAMPLE_BITS = 17
PIXEL_BITS = 14
GAIN_BITS = 18
ACC_BITS = 14

GAIN_MAX = (1 << GAIN_BITS) - 1
GAIN_NOMINAL = 4096
ACC_MIN = -(1 << (ACC_BITS - 1))
ACC_MAX = (1 << (ACC_BITS - 1)) - 1
PIXEL_MAX = (1 << PIXEL_BITS) - 1

V_BITS = 26
P_BITS = 27
Q_BITS = 38

# Block geometry
COLUMNS = 4096
BANKS = 16
WORDS = 256
GROUPS = COLUMNS // BANKS
ROW_CYCLES = 2 * GROUPS
CAL_PERIOD = 64
CAL_STEP_INDEX = CAL_PERIOD - 1
LANES = 2


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def fits_signed(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def sign(value):
    return (value > 0) - (value < 0)


def clamp(value, low, high):
    return min(max(value, low), high)


# Samples

def pack_sample(coarse, residue, dither):
    assert 0 <= coarse < (1 << COARSE_BITS)
    assert 0 <= residue < (1 << RESIDUE_BITS)
    return (dither & 1) << 16 | residue << 7 | coarse


def unpack_sample(sample):
    coarse = sample & 0x7F
    residue = (sample >> 7) & 0x1FF
    dither = (sample >> 16) & 1
    return coarse, residue, dither


# Lane arithmetic

def sample_value(sample, gain):
    coarse, residue, dither = unpack_sample(sample)
    dither_term = gain >> 2
    if dither:
        return coarse * gain + 16 * residue - dither_term
    return coarse * gain + 16 * residue + dither_term


def pixel_before_gain(v_signal, v_reset, black):
    return v_signal - v_reset - black


def scaled(p, dgain):
    return p * dgain


def round_saturate(q):
    return clamp((q + (1 << 14)) >> 15, 0, PIXEL_MAX)


def pixel(reset_sample, signal_sample, gain, black, dgain):
    """Return (y, p) of one column."""
    v_reset = sample_value(reset_sample, gain)
    v_signal = sample_value(signal_sample, gain)
    p = pixel_before_gain(v_signal, v_reset, black)
    return round_saturate(scaled(p, dgain)), p


# Calibration

DEVIATION_SHIFT = 3
DEVIATION_BITS = 7


def deviation(v_reset, reference):
    """v_r - m in steps of 8 counts, clamped to 7 bits."""
    limit = 1 << (DEVIATION_BITS - 1)
    return clamp((v_reset - reference) >> DEVIATION_SHIFT, -limit, limit - 1)


def cal_term(v_reset, reference, dither_reset):
    """Term of one reset sample against the lane's reference m, always odd."""
    odd = 2 * deviation(v_reset, reference) + 1
    return odd if dither_reset else -odd


def reference_update(reference, v_reset):
    """m moves a sixteenth of the way towards v_r, but by the clamped deviation."""
    return reference + (deviation(v_reset, reference) >> 1)


def cal_update(gain, acc, term, dither_reset, cal_en, cal_step):
    """Word update. Bit 0 of the accumulator is the dither of the last term it took."""
    if not cal_en:
        return gain, acc
    acc_next = acc
    if dither_reset != acc & 1:
        acc_next = clamp(acc + term, ACC_MIN, ACC_MAX)
    if cal_step:
        return clamp(gain + sign(acc_next >> 1), 0, GAIN_MAX), acc_next & 1
    return gain, acc_next


def pack_word(gain, acc):
    assert 0 <= gain <= GAIN_MAX and ACC_MIN <= acc <= ACC_MAX
    return gain << ACC_BITS | (acc & ((1 << ACC_BITS) - 1))


def unpack_word(word):
    return (word >> ACC_BITS) & GAIN_MAX, to_signed(word, ACC_BITS)


INIT_WORD = pack_word(GAIN_NOMINAL, 0)


@dataclass(frozen=True)
class RowSet:
    black: int = 0
    dgain: int = 0x400
    cal_en: int = 1

    @property
    def black_signed(self):
        return to_signed(self.black, 16)


class Lane:
    """One lane over a row, with the reference m handed in by the caller.

    m is None until the lane takes its first reset sample after a core reset.
    """

    def __init__(self, row_set, cal_step, reference=None, term_rule=cal_term):
        self.row_set = row_set
        self.cal_step = cal_step
        self.term_rule = term_rule
        self.reference = reference

    def reset_sample(self, sample, gain):
        """Take a reset sample and return (v_r, t)."""
        v_reset = sample_value(sample, gain)
        if self.reference is None:
            self.reference = v_reset
            return v_reset, 0
        term = self.term_rule(v_reset, self.reference, sample >> 16)
        self.reference = reference_update(self.reference, v_reset)
        assert fits_signed(self.reference, V_BITS)
        return v_reset, term

    def column(self, reset_sample, signal_sample, word):
        gain, acc = unpack_word(word)
        v_reset, term = self.reset_sample(reset_sample, gain)
        v_signal = sample_value(signal_sample, gain)
        p = pixel_before_gain(v_signal, v_reset, self.row_set.black_signed)
        y = round_saturate(scaled(p, self.row_set.dgain))
        gain, acc = cal_update(gain, acc, term, reset_sample >> 16, self.row_set.cal_en,
                               self.cal_step)
        return y, pack_word(gain, acc)


def lane_row(sample_pairs, words, row_set, cal_step, reference=None, term_rule=cal_term):
    """Run a lane over the columns of one row in order.

    Returns the pixels, the words written back and the lane's reference m.
    """
    lane = Lane(row_set, cal_step, reference, term_rule)
    pixels = []
    written = []
    for (reset_sample, signal_sample), word in zip(sample_pairs, words):
        y, word = lane.column(reset_sample, signal_sample, word)
        pixels.append(y)
        written.append(word)
    return pixels, written, lane.reference


# Bus packing

def pack_bus(samples):
    assert len(samples) == BANKS
    word = 0
    for index, sample in enumerate(samples):
        word |= sample << (SAMPLE_BITS * index)
    return word


def unpack_bus(word):
    mask = (1 << SAMPLE_BITS) - 1
    return [(word >> (SAMPLE_BITS * index)) & mask for index in range(BANKS)]


def pack_pixels(pixels):
    assert len(pixels) == BANKS
    word = 0
    for index, y in enumerate(pixels):
        word |= y << (PIXEL_BITS * index)
    return word


def unpack_pixels(word):
    return [(word >> (PIXEL_BITS * index)) & PIXEL_MAX for index in range(BANKS)]


class CadcBlock:
    """The core at row level: banks, references, row counter, set and flags.

    Bank b holds column 16 * w + b in word w, and slot b of the block (slot
    b % 4 of tile b // 4) serves it, with its own reference m at either lane
    count.
    """

    def __init__(self, lanes=LANES):
        self.lanes = lanes
        self.reset()

    def reset(self):
        self.banks = [[INIT_WORD] * WORDS for _ in range(BANKS)]
        self.references = [None] * BANKS
        self.row_index = 0
        self.set_in_use = None
        self.set_arrived = None
        self.accepted = False
        self.taken = 0
        self.early_sample = 0
        self.short_row = 0
        self.long_row = 0
        self.back_to_back = 0

    @property
    def core_ready(self):
        return self.set_arrived is not None or self.set_in_use is not None

    def receive_set(self, row_set):
        self.set_arrived = row_set

    def clear_flags(self, mask):
        if mask & 0x04:
            self.early_sample = 0
        if mask & 0x08:
            self.short_row = 0
        if mask & 0x10:
            self.long_row = 0
        if mask & 0x40:
            self.back_to_back = 0

    def bank_read(self, bank, word):
        return self.banks[bank][word]

    def bank_write(self, bank, word, value):
        self.banks[bank][word] = value & 0xFFFFFFFF

    @property
    def cal_step(self):
        return self.row_index == CAL_STEP_INDEX

    def row_sync(self, first):
        if self.accepted and self.taken < ROW_CYCLES:
            self.short_row = 1
        self.row_index = 0 if first else (self.row_index + 1) % CAL_PERIOD
        if self.set_arrived is not None:
            self.set_in_use = self.set_arrived
            self.set_arrived = None
        self.accepted = self.set_in_use is not None
        self.taken = 0

    def take(self, bus_words, cycles):
        """The valid cycles that the take rule passes, in order.

        cycles gives the pin cycle of each valid cycle. At two lanes a valid
        cycle right after a taken one is dropped, and the row goes on as if it
        had not been there.
        """
        taken = []
        last_taken = None
        for word, cycle in zip(bus_words, cycles):
            if len(taken) == ROW_CYCLES:
                self.long_row = 1
            elif self.lanes == 2 and last_taken is not None and cycle == last_taken + 1:
                self.back_to_back = 1
            else:
                taken.append(word)
                last_taken = cycle
        return taken

    def run_row(self, bus_words, cycles=None):
        """Take the valid cycles of the current row and return its transfers.

        Without cycles the valid cycles are taken to be spaced as the lane
        count needs.
        """
        if not self.accepted:
            if bus_words:
                self.early_sample = 1
            return []

        if cycles is None:
            cycles = range(0, 2 * len(bus_words), 2)
        bus_words = self.take(bus_words, cycles)
        self.taken = len(bus_words)

        lanes = [Lane(self.set_in_use, self.cal_step, self.references[bank])
                 for bank in range(BANKS)]
        transfers = []
        for group in range(len(bus_words) // 2):
            reset_samples = unpack_bus(bus_words[2 * group])
            signal_samples = unpack_bus(bus_words[2 * group + 1])
            pixels = []
            for bank in range(BANKS):
                y, word = lanes[bank].column(reset_samples[bank], signal_samples[bank],
                                             self.banks[bank][group])
                self.banks[bank][group] = word
                pixels.append(y)
            transfers.append(pack_pixels(pixels))

        # A reset sample without its signal still moves m, but its word is not written back
        if len(bus_words) % 2:
            group = len(bus_words) // 2
            reset_samples = unpack_bus(bus_words[-1])
            for bank in range(BANKS):
                gain = unpack_word(self.banks[bank][group])[0]
                lanes[bank].reset_sample(reset_samples[bank], gain)

        self.references = [lane.reference for lane in lanes]
        return transfers

    def row(self, bus_words, first=False, cycles=None):
        self.row_sync(first)
        return self.run_row(bus_words, cycles)

    def gain(self, column):
        return unpack_word(self.banks[column % BANKS][column // BANKS])[0]


# CRC-8, polynomial 0x9B, initial 0xFF, no reflection, no final XOR

CRC_POLY = 0x9B
CRC_INIT = 0xFF


def crc8_bits(value, nbits, crc=CRC_INIT):
    for index in range(nbits - 1, -1, -1):
        bit = (value >> index) & 1
        feedback = ((crc >> 7) & 1) ^ bit
        crc = (crc << 1) & 0xFF
        if feedback:
            crc ^= CRC_POLY
    return crc


def crc8(data):
    crc = CRC_INIT
    for byte in data:
        crc = crc8_bits(byte, 8, crc)
    return crc


# Frames

OP_WRITE = 0x01
OP_READ = 0x02
FRAME_BITS = 40


def make_frame(op, reg, data, crc=None):
    header = (op & 0xFF) << 24 | (reg & 0xFF) << 16 | (data & 0xFFFF)
    if crc is None:
        crc = crc8_bits(header, 32)
    return header << 8 | (crc & 0xFF)


def split_frame(frame):
    return (frame >> 32) & 0xFF, (frame >> 24) & 0xFF, (frame >> 8) & 0xFFFF, frame & 0xFF


def frame_passes(frame):
    return crc8_bits(frame >> 8, 32) == frame & 0xFF


def corrupt_crc(frame):
    return frame ^ 0xFF


# Ring registers

REG_ID = 0x00
REG_STATUS = 0x01
REG_CLEAR = 0x02
REG_ERROR_COUNT = 0x03
REG_BLACK = 0x08
REG_DGAIN = 0x09
REG_CAL = 0x0A
REG_COMMIT = 0x0B
REG_ACC_ADDR = 0x10
REG_ACC_DATA_LO = 0x11
REG_ACC_DATA_HI = 0x12
REG_ACC_CMD = 0x13
REG_ACC_STATUS = 0x14

ID_VALUE = 0xCADC


class RingController:
    """Register map and frame forwarding of the ring controller.

    Transfers to the core take no time here. A commit hands the staged set
    to the core at once and an access is served at once, so commit_busy and
    ACC_STATUS.busy never read as 1.
    """

    def __init__(self, core=None):
        self.core = core
        self.reset()

    def reset(self):
        self.black = 0x0000
        self.dgain = 0x400
        self.cal = 1
        self.acc_addr = 0
        self.acc_data_lo = 0
        self.acc_data_hi = 0
        self.acc_done = 0
        self.acc_refused = 0
        self.frame_error = 0
        self.error_count = 0

        # Defaults go to the core once after release, as after a commit
        self.send_set()

    def staged_set(self):
        return RowSet(self.black, self.dgain, self.cal)

    def send_set(self):
        if self.core is not None:
            self.core.receive_set(self.staged_set())

    def status(self):
        value = self.frame_error
        if self.core is not None:
            value |= int(self.core.core_ready) << 1
            value |= self.core.early_sample << 2
            value |= self.core.short_row << 3
            value |= self.core.long_row << 4
            value |= self.core.back_to_back << 6
        return value

    def read_register(self, reg):
        values = {
            REG_ID: ID_VALUE,
            REG_STATUS: self.status(),
            REG_ERROR_COUNT: self.error_count,
            REG_BLACK: self.black,
            REG_DGAIN: self.dgain,
            REG_CAL: self.cal,
            REG_ACC_ADDR: self.acc_addr,
            REG_ACC_DATA_LO: self.acc_data_lo,
            REG_ACC_DATA_HI: self.acc_data_hi,
            REG_ACC_STATUS: self.acc_done << 1 | self.acc_refused << 2,
        }
        return values.get(reg, 0)

    def write_register(self, reg, data):
        if reg == REG_CLEAR:
            if data & 1:
                self.frame_error = 0
                self.error_count = 0
            if self.core is not None:
                self.core.clear_flags(data)
        elif reg == REG_BLACK:
            self.black = data & 0xFFFF
        elif reg == REG_DGAIN:
            self.dgain = data & 0xFFF
        elif reg == REG_CAL:
            self.cal = data & 1
        elif reg == REG_COMMIT:
            self.send_set()
        elif reg == REG_ACC_ADDR:
            self.acc_addr = data & 0xFFF
        elif reg == REG_ACC_DATA_LO:
            self.acc_data_lo = data & 0xFFFF
        elif reg == REG_ACC_DATA_HI:
            self.acc_data_hi = data & 0xFFFF
        elif reg == REG_ACC_CMD:
            self.bank_access(data & 1)

    def bank_access(self, write):
        if self.core is None or not self.core.core_ready:
            self.acc_refused = 1
            return
        self.acc_done = 0
        self.acc_refused = 0
        bank = (self.acc_addr >> 8) & 0xF
        word = self.acc_addr & 0xFF
        if write:
            self.core.bank_write(bank, word, self.acc_data_hi << 16 | self.acc_data_lo)
        else:
            value = self.core.bank_read(bank, word)
            self.acc_data_hi = value >> 16
            self.acc_data_lo = value & 0xFFFF
        self.acc_done = 1

    def count_error(self):
        self.frame_error = 1
        self.error_count = min(self.error_count + 1, 0xFFFF)

    def forward(self, frame):
        """Take one whole frame and return the frame that leaves the block."""
        op, reg, data, crc = split_frame(frame)
        passes = frame_passes(frame)

        # The read value is taken when reg is in, before this frame counts
        out = frame
        if op == OP_READ:
            out = make_frame(op, reg, self.read_register(reg))
            if not passes:
                out = corrupt_crc(out)

        if not passes:
            self.count_error()
        elif op == OP_WRITE:
            self.write_register(reg, data)
        return out

    def cut(self):
        """A marker ended a frame early: it counts as failing and is not applied."""
        self.count_error()
