#!/usr/bin/env python3
# ============================================================================
# txlin_model.py        Bit-exact reference model of the linearizer
# ============================================================================

import argparse
import sys
from collections import deque
from dataclasses import dataclass, field, replace

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------

SAMPLES          = 24
LEVELS           = 4
LATENCY          = 8
POST_TAPS        = 1          # the design's setting, chosen at the first synthesis
POST_TAPS_RANGE  = (1, 2, 3)

IDEAL_LEVELS     = (512, 1536, 2560, 3584)

COEF_BITS        = 10
SUM_BITS         = 14
BIAS_BITS        = 12
POSITION_MAX     = 4095
SPLINE_MAX       = 4095
SPLINE_MID       = 2048
BASE_BITS        = 12
SLOPE_BITS       = 11
SLOPE_MIN        = -1024
SLOPE_MAX        = 1023
FRACTION_BITS    = 6
PRODUCT_BITS     = 22
CODE_MAX         = 255

WORDS            = 32
SEGMENTS         = 64
SEGMENT_BITS     = BASE_BITS + SLOPE_BITS
WORD_BITS        = 2 * SEGMENT_BITS

BLOCK_RECORDS    = 32
ERROR_SUM_BITS   = 18
SLOPE_SUM_BITS   = 24
BLOCKS_MODULO    = 256

INTERVAL_MIN     = 16
CAPTURE_MAX      = 23
TRIGGER_CYCLES   = 8
TRIGGER_HOLDOFF  = 2048
STROBE_TIMEOUT   = 16
RECORD_TIMEOUT   = 96
STROBE_HOLDOFF   = 80
REWRITE_DELAY    = 4

RING_LATENCY     = 4
FRAME_BYTES      = 4

# ----------------------------------------------------------------------------
# Register map
# ----------------------------------------------------------------------------

REG_CONTROL      = 0x00
REG_STATUS       = 0x01
REG_PRE_C0       = 0x02
REG_PRE_C1       = 0x03
REG_PRE_C2       = 0x04
REG_POST_D0      = 0x05
REG_POST_D1      = 0x06
REG_POST_D2      = 0x07
REG_STEP         = 0x08
REG_INTERVAL     = 0x09
REG_CAPTURE      = 0x0A
REG_KNOT_SELECT  = 0x0C
REG_KNOT_BASE    = 0x0D
REG_KNOT_SLOPE   = 0x0E
REG_TEMP_TABLE   = 0x10
TEMP_ENTRIES     = 16

# Writable fields by address, (width, signed)
WRITABLE_FIELDS = {
    REG_CONTROL:     (1,  False),
    REG_PRE_C0:      (10, True),
    REG_PRE_C1:      (10, True),
    REG_PRE_C2:      (10, True),
    REG_POST_D0:     (10, True),
    REG_POST_D1:     (10, True),
    REG_POST_D2:     (10, True),
    REG_STEP:        (8,  False),
    REG_INTERVAL:    (16, False),
    REG_CAPTURE:     (5,  False),
    REG_KNOT_SELECT: (6,  False),
}
for _entry in range(TEMP_ENTRIES):
    WRITABLE_FIELDS[REG_TEMP_TABLE + _entry] = (BIAS_BITS, True)
del _entry

RESET_C0         = 256
RESET_D0         = 256
RESET_STEP_BASE  = 5
RESET_STEP_SLOPE = 11
RESET_INTERVAL   = 128

# ----------------------------------------------------------------------------
# Bit fields
# ----------------------------------------------------------------------------


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def saturate(value, low, high):
    return max(low, min(high, value))


def fits_signed(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def sum_bits(post_taps):
    return PRODUCT_BITS + (post_taps - 1).bit_length()


def unpack_symbols(sym_data):
    return [(sym_data >> (2 * i)) & 3 for i in range(SAMPLES)]


def pack_symbols(levels):
    word = 0
    for i, level in enumerate(levels):
        word |= (level & 3) << (2 * i)
    return word


def unpack_codes(dac_code):
    return [(dac_code >> (8 * i)) & 0xFF for i in range(SAMPLES)]


def pack_codes(codes):
    word = 0
    for i, code in enumerate(codes):
        word |= (code & 0xFF) << (8 * i)
    return word

# ----------------------------------------------------------------------------
# Configuration
# ----------------------------------------------------------------------------


@dataclass
class Config:
    c0:          int = RESET_C0
    c1:          int = 0
    c2:          int = 0
    d0:          int = RESET_D0
    d1:          int = 0
    d2:          int = 0
    temp_table:  list = field(default_factory=lambda: [0] * TEMP_ENTRIES)
    step_base:   int = RESET_STEP_BASE
    step_slope:  int = RESET_STEP_SLOPE
    interval:    int = RESET_INTERVAL
    capture:     int = 0
    adaptation:  bool = False
    knot_select: int = 0

    def post_coefficients(self, post_taps):
        return [self.d0, self.d1, self.d2][:post_taps]

    def bias(self, temperature_index):
        return self.temp_table[temperature_index & 0xF]


def trigger_interval(interval):
    return max(INTERVAL_MIN, interval)


def capture_sample(capture):
    return min(CAPTURE_MAX, capture)

# ----------------------------------------------------------------------------
# Curve and knot words
# ----------------------------------------------------------------------------


def default_curve():
    return [(64 * k, 64) for k in range(SEGMENTS)]


def pack_segment(base, slope):
    return (to_unsigned(base, BASE_BITS) << SLOPE_BITS) | to_unsigned(slope, SLOPE_BITS)


def unpack_segment(segment):
    base = (segment >> SLOPE_BITS) & ((1 << BASE_BITS) - 1)
    slope = to_signed(segment, SLOPE_BITS)
    return base, slope


def pack_word(low, high):
    return pack_segment(*low) | (pack_segment(*high) << SEGMENT_BITS)


def unpack_word(word):
    low = unpack_segment(word & ((1 << SEGMENT_BITS) - 1))
    high = unpack_segment(word >> SEGMENT_BITS)
    return low, high


def curve_words(curve):
    return [pack_word(curve[2 * w], curve[2 * w + 1]) for w in range(WORDS)]


def curve_from_words(words):
    curve = []
    for word in words:
        curve.extend(unpack_word(word))
    return curve

# ----------------------------------------------------------------------------
# Datapath functions
# ----------------------------------------------------------------------------


def level_value(level):
    return 2 * level - 3


def pre_term(coefficient, level):
    # A level of None stands for a predecessor from an invalid cycle
    if level is None:
        return 0
    return level_value(level) * coefficient


def pre_filter(c0, c1, c2, level, level_1=None, level_2=None):
    y = pre_term(c0, level) + pre_term(c1, level_1) + pre_term(c2, level_2)
    assert fits_signed(y, SUM_BITS)
    return y


def position(y, bias):
    return saturate(SPLINE_MID + y + bias, 0, POSITION_MAX)


def knot_address(v):
    word = v >> 7
    half = (v >> 6) & 1
    fraction = v & 0x3F
    return word, half, fraction


def segment_index(v):
    return v >> FRACTION_BITS


def lookup(curve, v):
    base, slope = curve[segment_index(v)]
    return base, slope, v & 0x3F


def lookup_word(words, v):
    word, half, fraction = knot_address(v)
    base, slope = unpack_word(words[word])[half]
    return base, slope, fraction


def interpolate(base, slope, fraction):
    return saturate(base + ((slope * fraction) >> FRACTION_BITS), 0, SPLINE_MAX)


def spline(curve, v):
    return interpolate(*lookup(curve, v))


def post_filter(coefficients, splines):
    # splines holds s[n], s[n-1], s[n-2] in that order
    z = sum(d * s for d, s in zip(coefficients, splines))
    assert fits_signed(z, sum_bits(len(coefficients)))
    return z


def round_code(z):
    return saturate((z + 2048) >> 12, 0, CODE_MAX)


def dac_code(coefficients, splines):
    return round_code(post_filter(coefficients, splines))

# ----------------------------------------------------------------------------
# Datapath, one core cycle at a time
# ----------------------------------------------------------------------------


@dataclass
class Record:
    window:   tuple
    position: int
    valid:    bool

    @property
    def level(self):
        return self.window[-1]

    @property
    def segment(self):
        return segment_index(self.position)

    @property
    def fraction(self):
        return self.position & 0x3F


@dataclass
class CycleResult:
    valid:     bool
    codes:     list
    sums:      list
    positions: list
    splines:   list
    windows:   list

    @property
    def dac_valid(self):
        return self.valid

    @property
    def dac_code(self):
        return pack_codes(self.codes)

    def record(self, capture=0):
        sample = capture_sample(capture)
        return Record(self.windows[sample], self.positions[sample], self.valid)


class Datapath:

    def __init__(self, post_taps=POST_TAPS):
        if post_taps not in POST_TAPS_RANGE:
            raise ValueError(f"POST_TAPS must be 1, 2 or 3, not {post_taps}")
        self.post_taps = post_taps
        self.reset()

    def reset(self):
        self.previous_valid = False
        self.previous_levels = [0] * SAMPLES
        self.previous_splines = [SPLINE_MID] * SAMPLES

    def step(self, symbols, sym_valid=True, sym_idle=False, config=None, bias=0,
             curve=None, config_loaded=True, table_ready=True):
        if isinstance(symbols, int):
            symbols = unpack_symbols(symbols)
        if len(symbols) != SAMPLES:
            raise ValueError(f"expected {SAMPLES} symbols, got {len(symbols)}")
        config = config or Config()
        curve = curve or default_curve()
        check_core_inputs(config, bias, curve)
        valid = bool(sym_valid and not sym_idle and config_loaded and table_ready)

        # Predecessors from the previous cycle
        if self.previous_valid:
            earlier_levels = list(self.previous_levels)
            earlier_splines = list(self.previous_splines)
        else:
            earlier_levels = [None] * SAMPLES
            earlier_splines = [SPLINE_MID] * SAMPLES
        levels = earlier_levels + list(symbols)

        # Pre-filter, bias and spline
        sums = []
        positions = []
        splines = []
        for i in range(SAMPLES):
            n = SAMPLES + i
            y = pre_filter(config.c0, config.c1, config.c2, levels[n], levels[n - 1], levels[n - 2])
            v = position(y, bias)
            sums.append(y)
            positions.append(v)
            splines.append(spline(curve, v))

        # Post-filter and rounding
        coefficients = config.post_coefficients(self.post_taps)
        history = earlier_splines + splines
        codes = []
        for i in range(SAMPLES):
            n = SAMPLES + i
            taps = [history[n - k] for k in range(self.post_taps)]
            codes.append(dac_code(coefficients, taps) if valid else 0)

        # Capture windows, oldest symbol first
        depth = self.post_taps + 2
        windows = [tuple(levels[SAMPLES + i - depth + 1:SAMPLES + i + 1]) for i in range(SAMPLES)]

        self.previous_valid = valid
        self.previous_levels = list(symbols)
        self.previous_splines = splines
        return CycleResult(valid, codes, sums, positions, splines, windows)


def check_core_inputs(config, bias, curve):
    for name in ("c0", "c1", "c2", "d0", "d1", "d2"):
        if not fits_signed(getattr(config, name), COEF_BITS):
            raise ValueError(f"{name} = {getattr(config, name)} is outside 10 bits signed")
    if not fits_signed(bias, BIAS_BITS):
        raise ValueError(f"bias = {bias} is outside 12 bits signed")
    if len(curve) != SEGMENTS:
        raise ValueError(f"expected {SEGMENTS} segments, got {len(curve)}")
    for k, (base, slope) in enumerate(curve):
        if not (0 <= base <= SPLINE_MAX and SLOPE_MIN <= slope <= SLOPE_MAX):
            raise ValueError(f"segment {k} = ({base}, {slope}) is out of range")


class PortPipeline:

    def __init__(self, post_taps=POST_TAPS):
        self.datapath = Datapath(post_taps)
        self.reset()

    def reset(self):
        self.datapath.reset()
        window = (None,) * (self.datapath.post_taps + 2)
        idle = CycleResult(False, [0] * SAMPLES, [0] * SAMPLES, [0] * SAMPLES,
                           [SPLINE_MID] * SAMPLES, [window] * SAMPLES)
        self.stages = deque([idle] * LATENCY)

    def clock(self, *args, **kwargs):
        self.stages.append(self.datapath.step(*args, **kwargs))
        return self.stages.popleft()

# ----------------------------------------------------------------------------
# Adaptation engine, one transaction at a time
# ----------------------------------------------------------------------------


def temperature_index(mon_temp):
    return (mon_temp >> 6) & 0xF


def ideal_level(level):
    return IDEAL_LEVELS[level]


def strobe_ignored(cycles_after_reset):
    return cycles_after_reset < STROBE_HOLDOFF


def strobe_discarded(cycles_held):
    return cycles_held >= STROBE_TIMEOUT


def record_discarded(cycles_held):
    return cycles_held >= RECORD_TIMEOUT


def trigger_held_off(cycles_after_reset):
    return cycles_after_reset < TRIGGER_HOLDOFF


def trigger_fires(cycles_since_trigger, interval, acknowledged, cycles_after_reset, ready=True):
    # None for cycles_since_trigger means no trigger since the reset
    elapsed = cycles_since_trigger is None or cycles_since_trigger >= trigger_interval(interval)
    return elapsed and acknowledged and ready and not trigger_held_off(cycles_after_reset)


def step_base(base, error_sum, shift):
    return saturate(base - (error_sum >> shift), 0, SPLINE_MAX)


def step_slope(slope, slope_sum, shift):
    return saturate(slope - (slope_sum >> shift), SLOPE_MIN, SLOPE_MAX)


@dataclass
class Status:
    temperature_index: int = 0
    table_ready:       bool = False
    blocks:            int = 0
    knot_base:         int = 0
    knot_slope:        int = 0


@dataclass
class PairResult:
    accepted:  bool
    error:     int = 0
    segment:   int = 0
    broadcast: list = None


class Engine:

    def __init__(self, config=None):
        self.config = config or Config()
        self.reset()

    def reset(self):
        self.curve = default_curve()
        self.error_sums = [0] * SEGMENTS
        self.slope_sums = [0] * SEGMENTS
        self.records = 0
        self.blocks = 0
        self.temperature_index = 0
        self.table_ready = False

    def rewrite(self):
        self.table_ready = True
        return list(enumerate(curve_words(self.curve)))

    def strobe(self, mon_temp):
        self.temperature_index = temperature_index(mon_temp)

    def pair(self, record, mon_code, mon_temp):
        if not (0 <= mon_code <= 0xFFF and 0 <= mon_temp <= 0x3FF):
            raise ValueError(f"mon_code {mon_code} or mon_temp {mon_temp} is out of range")
        self.strobe(mon_temp)
        if not (record.valid and self.config.adaptation):
            return PairResult(False)

        error = mon_code - ideal_level(record.level)
        segment = record.segment
        self.error_sums[segment] += error
        self.slope_sums[segment] += error * record.fraction
        assert fits_signed(self.error_sums[segment], ERROR_SUM_BITS)
        assert fits_signed(self.slope_sums[segment], SLOPE_SUM_BITS)
        self.records += 1

        result = PairResult(True, error, segment)
        if self.records == BLOCK_RECORDS:
            result.broadcast = self.step_block()
        return result

    def step_block(self):
        stepped = []
        for k, (base, slope) in enumerate(self.curve):
            stepped.append((step_base(base, self.error_sums[k], self.config.step_base),
                            step_slope(slope, self.slope_sums[k], self.config.step_slope)))
        self.curve = stepped
        self.error_sums = [0] * SEGMENTS
        self.slope_sums = [0] * SEGMENTS
        self.records = 0
        self.blocks = (self.blocks + 1) % BLOCKS_MODULO
        return list(enumerate(curve_words(self.curve)))

    def words(self):
        return curve_words(self.curve)

    def status(self):
        base, slope = self.curve[self.config.knot_select & 0x3F]
        return Status(self.temperature_index, self.table_ready, self.blocks, base, slope)

# ----------------------------------------------------------------------------
# Ring frames
# ----------------------------------------------------------------------------


@dataclass
class Frame:
    reply:    bool
    write:    bool
    reserved: int
    hops:     int
    address:  int
    data:     int

    def to_bytes(self):
        head = (self.reply << 7) | (self.write << 6) | ((self.reserved & 7) << 3) | (self.hops & 7)
        return bytes([head, self.address & 0xFF, (self.data >> 8) & 0xFF, self.data & 0xFF])

    @classmethod
    def from_bytes(cls, data):
        head = data[0]
        return cls(bool(head >> 7), bool((head >> 6) & 1), (head >> 3) & 7, head & 7,
                   data[1], (data[2] << 8) | data[3])


def command_frame(address, data=0, write=False, hops=0):
    return Frame(False, write, 0, hops, address, data).to_bytes()

# ----------------------------------------------------------------------------
# Ring node
# ----------------------------------------------------------------------------


class RingNode:

    def __init__(self, post_taps=POST_TAPS):
        if post_taps not in POST_TAPS_RANGE:
            raise ValueError(f"POST_TAPS must be 1, 2 or 3, not {post_taps}")
        self.post_taps = post_taps
        self.reset()

    def reset(self):
        self.registers = {address: 0 for address in WRITABLE_FIELDS}
        self.registers[REG_PRE_C0] = RESET_C0
        self.registers[REG_POST_D0] = RESET_D0
        self.registers[REG_STEP] = (RESET_STEP_SLOPE << 4) | RESET_STEP_BASE
        self.registers[REG_INTERVAL] = RESET_INTERVAL
        self.status = Status()
        self.line = deque([(0, False)] * RING_LATENCY)
        self.count = 0
        self.dropping = False
        self.previous_frame = False

    # Registers

    def implemented(self, address):
        if address == REG_POST_D1:
            return self.post_taps >= 2
        if address == REG_POST_D2:
            return self.post_taps >= 3
        return address in WRITABLE_FIELDS

    def write(self, address, data):
        if self.implemented(address):
            width, _ = WRITABLE_FIELDS[address]
            self.registers[address] = to_unsigned(data, width)

    def read(self, address):
        if address == REG_STATUS:
            status = self.status
            return ((status.blocks & 0xFF) << 8) | (int(status.table_ready) << 4) | (status.temperature_index & 0xF)
        if address == REG_KNOT_BASE:
            return self.status.knot_base & 0xFFF
        if address == REG_KNOT_SLOPE:
            return to_unsigned(self.status.knot_slope, 16)
        if not self.implemented(address):
            return 0
        width, signed = WRITABLE_FIELDS[address]
        value = self.registers[address]
        if signed:
            value = to_unsigned(to_signed(value, width), 16)
        return value

    def field(self, address):
        if not self.implemented(address):
            return 0
        width, signed = WRITABLE_FIELDS[address]
        value = self.registers[address]
        return to_signed(value, width) if signed else value

    # Status from the engine and configuration to the core and engine

    def receive_status(self, status):
        self.status = replace(status)

    def config(self):
        step = self.registers[REG_STEP]
        return Config(
            c0=self.field(REG_PRE_C0),
            c1=self.field(REG_PRE_C1),
            c2=self.field(REG_PRE_C2),
            d0=self.field(REG_POST_D0),
            d1=self.field(REG_POST_D1),
            d2=self.field(REG_POST_D2),
            temp_table=[self.field(REG_TEMP_TABLE + k) for k in range(TEMP_ENTRIES)],
            step_base=step & 0xF,
            step_slope=(step >> 4) & 0xF,
            interval=self.field(REG_INTERVAL),
            capture=self.field(REG_CAPTURE),
            adaptation=bool(self.field(REG_CONTROL)),
            knot_select=self.field(REG_KNOT_SELECT),
        )

    def bias(self):
        return self.field(REG_TEMP_TABLE + (self.status.temperature_index & 0xF))

    # Frames

    def act(self, head):
        frame = Frame.from_bytes(head)
        if frame.reply:
            return bytes(head)
        if frame.hops > 0:
            frame.hops -= 1
            return frame.to_bytes()
        if frame.write:
            self.write(frame.address, frame.data)
        frame.reply = True
        frame.data = self.read(frame.address)
        return frame.to_bytes()

    def frame(self, data):
        data = bytes(data)
        if len(data) < FRAME_BYTES:
            return data
        return self.act(data[:FRAME_BYTES]) + data[FRAME_BYTES:]

    def clock(self, in_data, in_frame, in_reset=False):
        # A frame that began before or during the reset keeps being dropped
        # until its frame flag falls.
        if in_reset:
            self.reset()
            self.dropping = bool(in_frame)
            self.previous_frame = bool(in_frame)
            return 0, False

        starts = in_frame and not self.previous_frame
        if starts:
            self.count = 0
            self.dropping = False
        if not in_frame:
            self.dropping = False
        self.previous_frame = bool(in_frame)

        taken = bool(in_frame) and not self.dropping
        out_data, out_frame = self.line.popleft()
        self.line.append((in_data & 0xFF if taken else 0, taken))

        if taken:
            self.count += 1
            if self.count == FRAME_BYTES:
                head = self.act(bytes(entry[0] for entry in self.line))
                self.line = deque((byte, True) for byte in head)
        return out_data, out_frame

# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------


class Checker:

    def __init__(self):
        self.passed = 0
        self.failed = 0

    def equal(self, name, got, expected):
        if got == expected:
            self.passed += 1
        else:
            self.failed += 1
            print(f"FAIL  {name}: got {got!r}, expected {expected!r}")


def flat_curve(base, slope=0):
    return [(base, slope)] * SEGMENTS


def self_test():
    check = Checker()

    # Identity curve
    curve = default_curve()
    check.equal("identity s = v", [spline(curve, v) for v in range(4096)], list(range(4096)))
    words = curve_words(curve)
    check.equal("identity word 0", words[0], 0x10020000040)
    check.equal("identity by word", [interpolate(*lookup_word(words, v)) for v in range(4096)], list(range(4096)))

    # Segment packing
    check.equal("pack base 4095 slope -1", pack_segment(4095, -1), 0x7FFFFF)
    check.equal("unpack slope -1024", unpack_segment(pack_segment(7, -1024)), (7, -1024))
    check.equal("interpolate negative slope", interpolate(100, -64, 63), 37)
    check.equal("interpolate floor", interpolate(100, -1, 1), 99)
    check.equal("interpolate saturation", interpolate(4095, 1023, 63), 4095)

    # Single tap at d0 = 256
    for s, code in ((0, 0), (7, 0), (8, 1), (24, 2), (2816, 176), (4087, 255), (4088, 255), (4095, 255)):
        check.equal(f"d0 256 s {s}", dac_code([256], [s]), code)

    # Three taps at -512 with s = 4095
    check.equal("three-tap overflow case", dac_code([-512, -512, -512], [4095, 4095, 4095]), 0)
    datapath = Datapath(post_taps=3)
    config = Config(d0=-512, d1=-512, d2=-512)
    datapath.step([3] * SAMPLES, config=config, curve=flat_curve(4095))
    result = datapath.step([3] * SAMPLES, config=config, curve=flat_curve(4095))
    check.equal("three-tap overflow datapath", result.codes, [0] * SAMPLES)

    # Consecutive positions 0x0C5 then 0x800
    check.equal("0x0C5 address", knot_address(0x0C5), (1, 1, 5))
    check.equal("0x0C5 segment", segment_index(0x0C5), 3)
    datapath = Datapath(post_taps=1)
    config = Config(c0=511, c1=405)
    symbols = [0, 3] + [2] * (SAMPLES - 2)
    result = datapath.step(symbols, config=config, bias=-318)
    check.equal("pair positions", result.positions[:2], [0x0C5, 0x800])
    check.equal("pair splines", result.splines[:2], [197, 2048])
    check.equal("pair codes", result.codes[:2], [12, 128])

    # First valid cycle after an invalid one
    datapath = Datapath(post_taps=2)
    config = Config(c0=256, c1=100, d0=256, d1=64)
    datapath.step([3] * SAMPLES, sym_valid=False, config=config)
    result = datapath.step([3] * SAMPLES, config=config)
    check.equal("after invalid positions", result.positions[:2], [2816, 3116])
    check.equal("after invalid codes", result.codes[:2], [208, 239])
    check.equal("after invalid window", result.windows[0], (None, None, None, 3))
    check.equal("capture above 23", result.record(31).window, (3, 3, 3, 3))
    check.equal("invalid codes are 0", datapath.step([3] * SAMPLES, sym_idle=True, config=config).codes, [0] * SAMPLES)

    # Port latency
    pipeline = PortPipeline(post_taps=1)
    outputs = [pipeline.clock([3] * SAMPLES).dac_valid for _ in range(LATENCY + 1)]
    check.equal("latency", outputs, [False] * LATENCY + [True])

    # Engine step
    engine = Engine(Config(adaptation=True))
    record = Record((0, 0, 0, 2), SPLINE_MID + 5, True)
    for _ in range(BLOCK_RECORDS - 1):
        engine.pair(record, 2570, 0x3C0)
    result = engine.pair(record, 2570, 0x3C0)
    check.equal("step base", engine.curve[32], (2038, 64))
    check.equal("step broadcast", len(result.broadcast), WORDS)
    check.equal("step temperature", engine.status().temperature_index, 15)
    check.equal("step blocks", engine.blocks, 1)
    for _ in range(BLOCK_RECORDS):
        engine.pair(record, 2550, 0)
    check.equal("step negative", engine.curve[32], (2048, 65))
    check.equal("record with adaptation off", Engine().pair(record, 0, 0).accepted, False)
    check.equal("base saturation", step_base(10, 4000, 5), 0)
    check.equal("slope saturation", step_slope(-1000, 1 << 20, 11), -1024)
    check.equal("trigger interval floor", trigger_fires(15, 4, True, TRIGGER_HOLDOFF), False)
    check.equal("trigger hold-off", trigger_fires(None, 128, True, TRIGGER_HOLDOFF - 1), False)

    # Ring node registers
    node = RingNode(post_taps=2)
    check.equal("STEP reset", node.read(REG_STEP), 0xB5)
    node.write(REG_PRE_C0, 0x3FF)
    check.equal("PRE_C0 sign extension", node.read(REG_PRE_C0), 0xFFFF)
    node.write(REG_POST_D2, 0x55)
    check.equal("POST_D2 at two taps", node.read(REG_POST_D2), 0)
    node.write(0x0B, 0x1234)
    check.equal("unused address", node.read(0x0B), 0)
    node.write(REG_TEMP_TABLE + 3, 0x800)
    node.receive_status(Status(temperature_index=3))
    check.equal("bias at index 3", node.bias(), -2048)

    # Ring node frames
    check.equal("hop decrement", node.frame(bytes([0x2B, 0x02, 0x12, 0x34])), bytes([0x2A, 0x02, 0x12, 0x34]))
    check.equal("reply unchanged", node.frame(bytes([0x80, 0x02, 0x12, 0x34])), bytes([0x80, 0x02, 0x12, 0x34]))
    check.equal("short frame", node.frame(bytes([0x40, 0x02, 0x01])), bytes([0x40, 0x02, 0x01]))
    check.equal("write reply", node.frame(bytes([0x58, 0x04, 0x0F, 0xFF])), bytes([0xD8, 0x04, 0xFF, 0xFF]))
    check.equal("read STATUS", node.frame(command_frame(REG_STATUS)), bytes([0x80, 0x01, 0x00, 0x03]))

    # Ring node cycles
    node = RingNode(post_taps=2)
    stream = list(command_frame(REG_INTERVAL, 20, write=True)) + [0] * 5
    frames = [True] * 4 + [False] * 5
    outputs = [node.clock(byte, flag) for byte, flag in zip(stream, frames)]
    check.equal("ring latency", [flag for _, flag in outputs], [False] * 4 + [True] * 4 + [False])
    check.equal("ring reply", bytes(data for data, _ in outputs[4:8]), bytes([0xC0, 0x09, 0x00, 0x14]))

    node = RingNode(post_taps=2)
    node.clock(0x40, True, in_reset=True)
    dropped = [node.clock(byte, True) for byte in (0x09, 0x00, 0x14)] + [node.clock(0, False) for _ in range(5)]
    check.equal("frame across reset dropped", dropped, [(0, False)] * 8)
    check.equal("dropped frame not acted on", node.read(REG_INTERVAL), RESET_INTERVAL)

    print(f"self-test: {check.passed} passed, {check.failed} failed")
    return check.failed == 0


def main():
    parser = argparse.ArgumentParser(description="TXLIN reference model")
    parser.add_argument("--self-test", action="store_true", help="check the model against hand-computed values")
    arguments = parser.parse_args()
    if not arguments.self_test:
        parser.print_usage()
        return 2
    return 0 if self_test() else 1


if __name__ == "__main__":
    sys.exit(main())
