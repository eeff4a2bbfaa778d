#!/usr/bin/env python3
"""Bit-exact reference model of the smap transmit spatial mapper."""

import argparse
import math
import sys
from dataclasses import dataclass, field

# Slot grid
FIRST_SLOT_DELAY = 1100
SLOT_CYCLES = 550
SLOT_CYCLES_SHORT_GI = 495
READOUT_LEAD = 18
TRANSFORM_GAP = 20
POINT_SETUP = 3
ADMISSION_FLOOR = 980
ADMISSION_MARGIN = 42

# Preamble tables, tones -26 to 26
L_STF = (0, 0, 1, 0, 0, 0, -1, 0, 0, 0, 1, 0, 0, 0, -1, 0, 0, 0, -1, 0, 0, 0, 1,
         0, 0, 0, 0, 0, 0, 0, -1, 0, 0, 0, -1, 0, 0, 0, 1, 0, 0, 0, 1, 0, 0, 0,
         1, 0, 0, 0, 1, 0, 0)
L_LTF = (1, 1, -1, -1, 1, 1, -1, 1, -1, 1, 1, 1, 1, 1, 1, -1, -1, 1, 1, -1, 1,
         -1, 1, 1, 1, 1, 0, 1, -1, -1, 1, 1, -1, 1, -1, 1, -1, -1, -1, -1, -1,
         1, 1, -1, -1, 1, -1, 1, -1, 1, 1, 1, 1)

# HT-LTF, tones -28 to 28 and -58 to 58
HT_LTF_20 = (1, 1) + L_LTF + (-1, -1)
_HT_LTF_40_SIDE = L_LTF[:26] + (1,) + L_LTF[27:]
HT_LTF_40 = (_HT_LTF_40_SIDE + (-1, -1, -1, 1) + (0, 0, 0) + (-1, 1, 1, -1)
             + _HT_LTF_40_SIDE)

P_MATRIX = ((1, -1, 1, 1),
            (1, 1, -1, 1),
            (1, 1, 1, -1),
            (-1, 1, 1, 1))

# Amplitudes per stream count
LEGACY_STF_AMPLITUDE = 754
LEGACY_LTF_AMPLITUDE = 512
HT_STF_AMPLITUDE = {1: 1507, 2: 1066, 3: 870, 4: 754}
HT_LTF_AMPLITUDE = {1: 1024, 2: 724, 3: 591, 4: 512}
HT_LTF_COUNT = {1: 1, 2: 2, 3: 4, 4: 4}

SIGNAL_POINTS = 52
CHAINS = 4

# Registers
ADDR_ID = 0x000
ADDR_CTRL = 0x004
ADDR_HT_CSD = 0x008
ADDR_LEG_CSD = 0x00C
ADDR_MAT_SIZE = 0x010
ADDR_STATUS = 0x014
ADDR_CNT_CLEAR = 0x02C
ADDR_BIST_CTRL = 0x030
ADDR_BIST_STATUS = 0x034
ADDR_BIST_FAIL = 0x038
ID_VALUE = 0x534D0003
CTRL_MASK = 0x00000F37

ZERO = (0, 0)

# Clip events per stage, for coverage reports
clip_counts = {"rotator": 0, "sign": 0, "mapper": 0, "ifft": 0, "readout": 0}


# Integer helpers

def sat(value, bits, stage=None):
    top = (1 << (bits - 1)) - 1
    if -top - 1 <= value <= top:
        return value
    if stage:
        clip_counts[stage] += 1
    return -top - 1 if value < 0 else top


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def pack(point, bits=12):
    mask = (1 << bits) - 1
    return ((point[1] & mask) << bits) | (point[0] & mask)


def unpack(word, bits=12):
    return (to_signed(word, bits), to_signed(word >> bits, bits))


def bitrev(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def round_away(value):
    return int(math.floor(abs(value) + 0.5)) * (1 if value >= 0 else -1)


# Sine table

COS_TABLE = tuple(round_away(2048 * math.cos(2 * math.pi * p / 128)) for p in range(128))
SIN_TABLE = tuple(round_away(2048 * math.sin(2 * math.pi * p / 128)) for p in range(128))


# Signs and the rotation

def neg(point):
    return (sat(-point[0], 12, "sign"), sat(-point[1], 12, "sign"))


def apply_sign(point, sign):
    return neg(point) if sign < 0 else point


def rotate(point, phase):
    c, s = COS_TABLE[phase], SIN_TABLE[phase]
    i, q = point
    return (sat((i * c - q * s + 1024) >> 11, 12, "rotator"),
            sat((i * s + q * c + 1024) >> 11, 12, "rotator"))


# Packet parameters

@dataclass
class Config:
    greenfield: bool
    wide: bool
    short_gi: bool
    streams: int
    ht_shift: tuple
    legacy_shift: tuple
    data_symbols: int
    chain_off: int = 0

    @classmethod
    def from_registers(cls, ctrl, ht_csd, leg_csd, start_word):
        return cls(greenfield=bool(ctrl & 1),
                   wide=bool(ctrl >> 1 & 1),
                   short_gi=bool(ctrl >> 2 & 1),
                   streams=(ctrl >> 4 & 3) + 1,
                   ht_shift=tuple(ht_csd >> (8 * s) & 0x7F for s in range(4)),
                   legacy_shift=tuple(leg_csd >> (4 * c) & 0xF for c in range(4)),
                   data_symbols=start_word & 0xFFF,
                   chain_off=ctrl >> 8 & 0xF)

    @property
    def ctrl(self):
        return (int(self.greenfield) | int(self.wide) << 1 | int(self.short_gi) << 2
                | (self.streams - 1) << 4 | self.chain_off << 8)

    def chain_on(self, chain):
        return not self.chain_off >> chain & 1

    @property
    def ht_csd(self):
        return sum(v << (8 * s) for s, v in enumerate(self.ht_shift))

    @property
    def leg_csd(self):
        return sum(v << (4 * c) for c, v in enumerate(self.legacy_shift))

    @property
    def start_word(self):
        return 0x40000000 | self.data_symbols

    @property
    def size(self):
        return 128 if self.wide else 64

    @property
    def size_bits(self):
        return 7 if self.wide else 6

    @property
    def tones(self):
        if self.wide:
            return list(range(-58, -1)) + list(range(2, 59))
        return list(range(-28, 0)) + list(range(1, 29))

    @property
    def tone_count(self):
        return 114 if self.wide else 56

    @property
    def ltf_count(self):
        return HT_LTF_COUNT[self.streams]


# Configuration registers

class Registers:
    """The registers that the model needs, as software sees them. STATUS and the
    counters follow the core's state and are left to the testbench."""

    RESET = {ADDR_CTRL: 0x00000000, ADDR_HT_CSD: 0x18081000,
             ADDR_LEG_CSD: 0x00003210, ADDR_MAT_SIZE: 0x00000390}
    MASK = {ADDR_CTRL: CTRL_MASK, ADDR_HT_CSD: 0x7F7F7F7F,
            ADDR_LEG_CSD: 0x0000FFFF, ADDR_MAT_SIZE: 0x000003FF}

    def __init__(self):
        self.reset()

    def reset(self):
        self.values = dict(self.RESET)

    def write(self, address, data):
        """Returns the error flag of the access."""
        address &= 0xFFC
        if address in self.MASK:
            self.values[address] = data & self.MASK[address]
            return False
        return address not in (ADDR_CNT_CLEAR, ADDR_BIST_CTRL)

    def read(self, address):
        """Returns (data, error)."""
        address &= 0xFFC
        if address == ADDR_ID:
            return ID_VALUE, False
        if address in self.values:
            return self.values[address], False
        if address in (ADDR_CNT_CLEAR, ADDR_BIST_CTRL):
            return 0, False
        if ADDR_STATUS <= address < ADDR_CNT_CLEAR or address in (ADDR_BIST_STATUS, ADDR_BIST_FAIL):
            raise ValueError(f"register {address:03x} is not modelled")
        return 0, True

    def start(self, start_word):
        """The packet's parameters, copied when its start word is taken."""
        return Config.from_registers(self.values[ADDR_CTRL], self.values[ADDR_HT_CSD],
                                     self.values[ADDR_LEG_CSD], start_word)


# Memory self-test

BIST_WORDS = 256
BIST_LOW_CYCLES = 10252   # ports low, from the cycle after the start is performed
BIST_CHAIN_CYCLES = 10246  # bist_start to bist_done at the partition


class FaultyMacro:
    """One SRAM macro with the fault classes of the bench's macro models.
    A fault is (kind, x, y): sa0 and sa1 (bit y of word x stuck), tfrise and
    tffall (bit y of word x cannot rise or fall), cfinv and cfid (a write that
    changes bit y of word x inverts, or sets to the new value, bit y of word
    x + 1), addr (address bit x stuck at y) and bdout (port B reads bit x as
    y)."""

    def __init__(self, width, faults=()):
        self.width = width
        self.words = [None] * BIST_WORDS
        self.faults = list(faults)

    def _address(self, address):
        for kind, x, y in self.faults:
            if kind == "addr":
                address = (address & ~(1 << x)) | (y << x)
        return address

    def write(self, address, data):
        address = self._address(address)
        old = self.words[address]
        value = data
        for kind, x, y in self.faults:
            if x != address:
                continue
            was = None if old is None else (old >> y) & 1
            new = (value >> y) & 1
            if kind == "sa0" or (kind == "tfrise" and new == 1 and was != 1):
                value &= ~(1 << y)
            if kind == "sa1" or (kind == "tffall" and new == 0 and was != 0):
                value |= 1 << y
        self.words[address] = value
        for kind, x, y in self.faults:
            if kind in ("cfinv", "cfid") and x == address and address + 1 < BIST_WORDS and old is not None:
                if (old >> y) & 1 != (value >> y) & 1 and self.words[address + 1] is not None:
                    victim = self.words[address + 1]
                    if kind == "cfinv":
                        victim ^= 1 << y
                    else:
                        victim = (victim & ~(1 << y)) | (value & (1 << y))
                    self.words[address + 1] = victim

    def read(self, address, port="A"):
        address = self._address(address)
        value = self.words[address]
        for kind, x, y in self.faults:
            if kind in ("sa0", "sa1") and x == address and value is not None:
                value = (value | (1 << y)) if kind == "sa1" else (value & ~(1 << y))
            if kind == "bdout" and port == "B" and value is not None:
                value = (value & ~(1 << x)) | (y << x)
        return value


def background(width, address, checkerboard):
    """D of March C-: all zeros, or bit i of word a set to (i + a) mod 2."""
    if not checkerboard:
        return 0
    return sum(((i + address) % 2) << i for i in range(width))


def march_c_minus(macro, port, checkerboard):
    """One pass on one port. Returns (operations, failed)."""
    mask = (1 << macro.width) - 1
    up, down = range(BIST_WORDS), range(BIST_WORDS - 1, -1, -1)
    elements = ((up, (), False), (up, (False,), True), (up, (True,), False),
                (down, (False,), True), (down, (True,), False), (up, (False,), None))
    operations, failed = 0, False
    for order, reads, write in elements:
        for address in order:
            data = background(macro.width, address, checkerboard)
            for inverted in reads:
                operations += 1
                failed |= macro.read(address, port) != (data ^ mask if inverted else data)
            if write is not None:
                operations += 1
                macro.write(address, data ^ mask if write else data)
    return operations, failed


def self_test(macro, ports):
    """Every phase of the sequencer on one macro: solid then checkerboard on
    each of its ports. Returns (operations, failed)."""
    operations, failed = 0, False
    for port in ports:
        for checkerboard in (False, True):
            count, bad = march_c_minus(macro, port, checkerboard)
            operations += count
            failed |= bad
    return operations, failed


# Field list

@dataclass
class Field:
    name: str
    kind: str               # stf, ltf, sig or data
    slots: int
    legacy: bool
    index: int = 0          # HT-LTF number, signal number or data symbol number
    first_slot: int = 0
    prefix: int = 0
    samples: list = field(default_factory=list)
    points: int = 0         # K, 0 for generated fields
    broadcast_streams: int = 1

    @property
    def mapped(self):
        return not self.legacy


def field_list(config):
    n = config.streams
    if config.greenfield:
        fields = [Field("HT-GF-STF", "stf", 2, False),
                  Field("HT-LTF1", "ltf", 2, False, 1),
                  Field("HT-SIG1", "sig", 1, False, 1),
                  Field("HT-SIG2", "sig", 1, False, 2)]
        fields += [Field(f"HT-LTF{m}", "ltf", 1, False, m) for m in range(2, config.ltf_count + 1)]
    else:
        fields = [Field("L-STF", "stf", 2, True),
                  Field("L-LTF", "ltf", 2, True),
                  Field("L-SIG", "sig", 1, True, 0),
                  Field("HT-SIG1", "sig", 1, True, 1),
                  Field("HT-SIG2", "sig", 1, True, 2),
                  Field("HT-STF", "stf", 1, False)]
        fields += [Field(f"HT-LTF{m}", "ltf", 1, False, m) for m in range(1, config.ltf_count + 1)]
    fields += [Field(f"data{d}", "data", 1, False, d) for d in range(1, config.data_symbols + 1)]

    base_prefix = 32 if config.wide else 16
    slot_samples = 160 if config.wide else 80
    slot = 0
    for f in fields:
        f.first_slot = slot
        slot += f.slots
        f.broadcast_streams = 1 if f.legacy else n

        per_slot = slot_samples
        if f.kind == "data" and config.short_gi:
            per_slot = slot_samples * 9 // 10
        f.samples = [per_slot] * f.slots

        if f.kind == "stf" and f.slots == 2:
            f.prefix = 0
        elif f.kind == "ltf" and f.slots == 2:
            f.prefix = 2 * base_prefix
        elif f.kind == "data" and config.short_gi:
            f.prefix = base_prefix // 2
        else:
            f.prefix = base_prefix

        if f.kind == "sig":
            f.points = SIGNAL_POINTS
        elif f.kind == "data":
            f.points = n * config.tone_count
    return fields


def point_fields(fields):
    return [f for f in fields if f.points]


# Slot timing

def slot_lengths(config, fields):
    lengths = []
    for f in fields:
        short = f.kind == "data" and config.short_gi
        lengths += [SLOT_CYCLES_SHORT_GI if short else SLOT_CYCLES] * f.slots
    return lengths


def slot_starts(lengths):
    starts = []
    t = FIRST_SLOT_DELAY
    for length in lengths:
        starts.append(t)
        t += length
    return starts


def sample_delay(config, m):
    return m * 55 // (16 if config.wide else 8)


# Tone values before sign and shift

def _legacy_20(table, amplitude, tone, both_parts):
    if abs(tone) > 26:
        return ZERO
    value = amplitude * table[tone + 26]
    return (value, value if both_parts else 0)


def _signal_20(points, tone):
    if -26 <= tone <= -1:
        return points[tone + 26]
    if 1 <= tone <= 26:
        return points[tone + 25]
    return ZERO


def _signal_index_20(tone):
    if -26 <= tone <= -1:
        return tone + 26
    if 1 <= tone <= 26:
        return tone + 25
    return None


def duplicate_40(value_20, tone):
    """Lower copy of a 20 MHz field at k - 32, upper at k + 32."""
    return value_20(tone + 32 if tone < 0 else tone - 32)


def signal_point_index(config, tone):
    """Index of the signal point read on a tone, or None for a zero tone."""
    if config.wide:
        return _signal_index_20(tone + 32 if tone < 0 else tone - 32)
    return _signal_index_20(tone)


def stf_value(config, amplitude, tone):
    def base(k):
        return _legacy_20(L_STF, amplitude, k, True)
    return duplicate_40(base, tone) if config.wide else base(tone)


def ltf_value(config, amplitude, legacy, tone):
    if legacy:
        def base(k):
            return _legacy_20(L_LTF, amplitude, k, False)
        return duplicate_40(base, tone) if config.wide else base(tone)
    table, offset = (HT_LTF_40, 58) if config.wide else (HT_LTF_20, 28)
    return (amplitude * table[tone + offset], 0)


def signal_value(config, points, tone):
    def base(k):
        return _signal_20(points, k)
    return duplicate_40(base, tone) if config.wide else base(tone)


# Broadcast: values seen by the chains, per stream and tone

def tone_phase(config, legacy, stream, tone):
    """Rotator phase of a point. The j of the 40 MHz tones above 0 is a
    quarter turn on top of the HT cyclic shift, for every field."""
    shift = 0 if legacy else config.ht_shift[stream]
    upper = config.wide and tone > 0
    return (tone * shift + 32 * upper) % 128


def tone_value(config, fld, points, stream, t, k):
    """Value of tone k (index t) of one stream after copy and sign."""
    n = config.streams
    if fld.kind == "stf":
        amplitude = LEGACY_STF_AMPLITUDE if fld.legacy else HT_STF_AMPLITUDE[n]
        return stf_value(config, amplitude, k)
    if fld.kind == "ltf" and fld.legacy:
        return ltf_value(config, LEGACY_LTF_AMPLITUDE, True, k)
    if fld.kind == "ltf":
        value = ltf_value(config, HT_LTF_AMPLITUDE[n], False, k)
        return apply_sign(value, P_MATRIX[stream][fld.index - 1])
    if fld.kind == "sig":
        value = signal_value(config, points, k)
        return value if fld.legacy else apply_sign(value, P_MATRIX[stream][0])
    return points[stream][t]


def broadcast(config, fld, points=None):
    """Returns one list of tone values per broadcast stream, in tone order."""
    return [[rotate(tone_value(config, fld, points, s, t, k), tone_phase(config, fld.legacy, s, k))
             for t, k in enumerate(config.tones)]
            for s in range(fld.broadcast_streams)]


# Spatial mapping matrix

class Matrix:
    """Coefficients Q_k[c][s] as (i, q) pairs, indexed [chain][stream][bin]."""

    def __init__(self):
        self.coef = [[[ZERO] * 128 for _ in range(4)] for _ in range(CHAINS)]

    @classmethod
    def identity(cls):
        matrix = cls()
        for c in range(CHAINS):
            matrix.coef[c][c] = [(1024, 0)] * 128
        return matrix

    def words(self, config):
        """The 64-bit words of one complete set, chain-major, last flag on the final word."""
        words = []
        for c in range(CHAINS):
            for k in config.tones:
                b = k % config.size
                for half in range(2):
                    coef_a = self.coef[c][2 * half][b]
                    coef_b = self.coef[c][2 * half + 1][b]
                    words.append(c << 56 | half << 55 | b << 48
                                 | pack(coef_b) << 24 | pack(coef_a))
        words[-1] |= 1 << 58
        return words


# Mapper

def map_tones(config, fld, streams, matrix, chain):
    """Working-bank words of one chain, by bin; unused bins are left None."""
    words = [None] * config.size
    for t, k in enumerate(config.tones):
        b = k % config.size
        if fld.legacy:
            i, q = streams[0][t]
            words[b] = (16 * i, 16 * q)
        elif matrix is None:
            words[b] = ZERO
        else:
            acc_i = acc_q = 0
            for s, row in enumerate(streams):
                xi, xq = row[t]
                wi, wq = matrix.coef[chain][s][b]
                acc_i += xi * wi - xq * wq
                acc_q += xi * wq + xq * wi
            words[b] = (sat((acc_i + 32) >> 6, 16, "mapper"), sat((acc_q + 32) >> 6, 16, "mapper"))
    return words


# IFFT

def used_bin(size, b):
    k = b if b < size // 2 else b - size
    if size == 64:
        return k != 0 and abs(k) <= 28
    return 2 <= abs(k) <= 58


def ifft_fixed(words):
    """Radix-2 decimation in frequency, natural order in, bit-reversed out, scaled by 1/N."""
    size = len(words)
    x = [w if (w is not None and used_bin(size, b)) else ZERO for b, w in enumerate(words)]
    stages = size.bit_length() - 1
    for t in range(stages):
        span = size >> (t + 1)
        for j in range(0, size, 2 * span):
            for i in range(span):
                a_i, a_q = x[j + i]
                c_i, c_q = x[j + i + span]
                p = i * (1 << t) * 128 // size
                d_i, d_q = a_i - c_i, a_q - c_q
                x[j + i] = ((a_i + c_i + 1) >> 1, (a_q + c_q + 1) >> 1)
                x[j + i + span] = (
                    sat((d_i * COS_TABLE[p] - d_q * SIN_TABLE[p] + 2048) >> 12, 16, "ifft"),
                    sat((d_i * SIN_TABLE[p] + d_q * COS_TABLE[p] + 2048) >> 12, 16, "ifft"))
    return x


# Readout

def readout(config, fld, transformed, chain):
    """All samples of the field on one chain, as 24-bit words."""
    size = config.size
    shift = config.legacy_shift[chain] * size // 64 if fld.legacy else 0
    result = []
    for n in range(sum(fld.samples)):
        m = (n - fld.prefix + shift) % size
        i, q = transformed[bitrev(m, config.size_bits)]
        result.append(pack((sat((i + 2) >> 2, 12, "readout"), sat((q + 2) >> 2, 12, "readout"))))
    return result


# Point port schedule

def point_word(kind, first, stream, point):
    return kind << 30 | int(first) << 26 | stream << 24 | pack(point)


def port_order(config, fld, points):
    """(stream, point index or tone index, point) in the order the port takes them."""
    if fld.kind == "sig":
        return [(0, p, points[p]) for p in range(SIGNAL_POINTS)]
    return [(s, t, points[s][t]) for s in range(config.streams)
            for t in range(config.tone_count)]


def first_reads(config, fld):
    """Broadcast index j of the first read of every point, keyed by (stream, index)."""
    n = fld.broadcast_streams
    reads = {}
    for t, k in enumerate(config.tones):
        for s in range(n):
            j = t * n + s
            if fld.kind == "sig":
                p = signal_point_index(config, k)
                if p is not None:
                    reads.setdefault((0, p), j)
            else:
                reads.setdefault((s, t), j)
    return reads


@dataclass
class Schedule:
    open: int
    broadcast_start: int
    broadcast_length: int
    admission_lead: int


def broadcast_start(config, fld, lengths, starts):
    s = fld.first_slot
    previous = lengths[s - 1] if s > 0 else SLOT_CYCLES
    b = config.tone_count * fld.broadcast_streams
    return starts[s] - READOUT_LEAD - previous - TRANSFORM_GAP - b


def field_schedule(config, fld, lengths, starts, admission_floor=ADMISSION_FLOOR):
    s = fld.first_slot
    previous = lengths[s - 1] if s > 0 else SLOT_CYCLES
    b = config.tone_count * fld.broadcast_streams
    k = fld.points
    lead = max(admission_floor, previous + ADMISSION_MARGIN + b - k)
    window = starts[s] - lead - (k - 1)
    return Schedule(window, broadcast_start(config, fld, lengths, starts), b, lead)


# Packet

@dataclass
class PacketResult:
    config: Config
    fields: list
    point_words: list        # (word, open, due), offsets from t0
    samples: list            # (offset, (chain 0 .. 3 words)), valid on the chains that are on
    schedules: dict
    broadcast_starts: dict   # field name to R - t0


def simulate_packet(config, points, matrix, admission_floor=ADMISSION_FLOOR):
    """points: one entry per point field in port order; a signal field is a list of 52
    (i, q) pairs, a data symbol a list of per-stream lists of T pairs in tone order.
    matrix: a Matrix, or None when no valid matrix is active."""
    fields = field_list(config)
    with_points = point_fields(fields)
    if len(points) != len(with_points):
        raise ValueError(f"expected {len(with_points)} point fields, got {len(points)}")
    field_points = {f.name: p for f, p in zip(with_points, points)}

    lengths = slot_lengths(config, fields)
    starts = slot_starts(lengths)

    # point words
    point_words = []
    schedules = {}
    for fld in with_points:
        sched = field_schedule(config, fld, lengths, starts, admission_floor)
        schedules[fld.name] = sched
        reads = first_reads(config, fld)
        for number, (stream, index, point) in enumerate(port_order(config, fld, field_points[fld.name])):
            due = sched.broadcast_start + reads[(stream, index)] - POINT_SETUP
            point_words.append((point_word(0, number == 0, stream, point), sched.open, due))

    # samples, with a disabled chain's data at 0
    per_chain = [[] for _ in range(CHAINS)]
    for fld in fields:
        streams = broadcast(config, fld, field_points.get(fld.name))
        for c in range(CHAINS):
            if not config.chain_on(c):
                per_chain[c].extend([0] * sum(fld.samples))
                continue
            transformed = ifft_fixed(map_tones(config, fld, streams, matrix, c))
            per_chain[c].extend(readout(config, fld, transformed, c))

    samples = []
    n = 0
    for fld in fields:
        for slot_offset, count in enumerate(fld.samples):
            t_slot = starts[fld.first_slot + slot_offset]
            for m in range(count):
                samples.append((t_slot + sample_delay(config, m),
                                tuple(per_chain[c][n] for c in range(CHAINS))))
                n += 1

    broadcast_starts = {f.name: broadcast_start(config, f, lengths, starts) for f in fields}
    return PacketResult(config, fields, point_words, samples, schedules, broadcast_starts)


# Self-test

def _check(results, name, ok, detail=""):
    results.append(ok)
    print(f"{'PASS' if ok else 'FAIL'}  {name}{'  ' + detail if detail else ''}")


def _complex_samples(words):
    import numpy as np
    values = [unpack(w) for w in words]
    return np.array([complex(i, q) for i, q in values])


# The standard's figures for the self-test, typed apart from the tables above
STD_STF_SIGNS = {-24: 1, -20: -1, -16: 1, -12: -1, -8: -1, -4: 1,
                 4: -1, 8: -1, 12: 1, 16: 1, 20: 1, 24: 1}
STD_LTF_LEFT = "++--++-+-++++++--++-+-++++"
STD_LTF_RIGHT = "+--++-+-+-----++--+-+-++++"
STD_HT_LTF_CENTRE_40 = (-1, -1, -1, 1, 0, 0, 0, -1, 1, 1, -1)
STD_P = ((1, -1, 1, 1), (1, 1, -1, 1), (1, 1, 1, -1), (-1, 1, 1, 1))
STD_STF_AMPLITUDE = {0: 754, 1: 1507, 2: 1066, 3: 870, 4: 754}   # 0 for legacy fields
STD_LTF_AMPLITUDE = {0: 512, 1: 1024, 2: 724, 3: 591, 4: 512}


def _signs(text):
    return [1 if c == "+" else -1 for c in text]


def _standard_tones(config, fld, points, stream):
    """One stream's tone values of a field in floating point: the 20 MHz
    sequence (sent at k - 32 and k + 32 at 40 MHz), the P matrix, gamma_k and
    the HT cyclic shift as a phase ramp."""
    import numpy as np
    n = config.streams
    left, right = _signs(STD_LTF_LEFT), _signs(STD_LTF_RIGHT)
    l_ltf = dict(zip(range(-26, 27), left + [0] + right))
    if config.wide:
        ht_ltf = left + [1] + right + list(STD_HT_LTF_CENTRE_40) + left + [1] + right
        ht_ltf = dict(zip(range(-58, 59), ht_ltf))
    else:
        ht_ltf = dict(zip(range(-28, 29), [1, 1] + left + [0] + right + [-1, -1]))
    amplitude_key = 0 if fld.legacy else n
    shift = 0 if fld.legacy else config.ht_shift[stream]

    values = []
    for t, k in enumerate(config.tones):
        base = k
        if config.wide:
            base = k + 32 if k < 0 else k - 32
        if fld.kind == "stf":
            x = STD_STF_AMPLITUDE[amplitude_key] * (1 + 1j) * STD_STF_SIGNS.get(base, 0)
        elif fld.kind == "ltf" and fld.legacy:
            x = STD_LTF_AMPLITUDE[0] * l_ltf.get(base, 0)
        elif fld.kind == "ltf":
            x = STD_LTF_AMPLITUDE[n] * STD_P[stream][fld.index - 1] * ht_ltf[k]
        elif fld.kind == "sig":
            x = 0
            if 1 <= abs(base) <= 26:
                x = complex(*points[base + 26 if base < 0 else base + 25])
            if fld.mapped:
                x *= STD_P[stream][0]
        else:
            x = complex(*points[stream][t])
        gamma = 1j if config.wide and k > 0 else 1
        values.append(x * gamma * np.exp(2j * np.pi * k * shift / 128))
    return np.array(values)


def _standard_samples(config, fld, points, matrix, chain):
    """The field's samples on one chain in floating point, scaled as the block
    scales them: 16 in the mapper, 1/N in the IFFT and 1/4 at the readout.
    LEG_CSD enters as a phase ramp on legacy fields."""
    import numpy as np
    tones = np.array(config.tones)
    size = config.size
    if fld.legacy:
        spectrum = _standard_tones(config, fld, points, 0)
        spectrum = spectrum * np.exp(2j * np.pi * tones * config.legacy_shift[chain] / 64)
    else:
        spectrum = np.zeros(len(tones), complex)
        for s in range(config.streams):
            weight = np.array([complex(*matrix.coef[chain][s][k % size]) for k in tones]) / 1024
            spectrum += weight * _standard_tones(config, fld, points, s)
    times = np.arange(sum(fld.samples)) - fld.prefix
    ramp = np.exp(2j * np.pi * np.outer(times, tones) / size)
    return ramp @ spectrum * 16 / size / 4


def selftest():
    import random
    import numpy as np

    results = []
    rng = random.Random(1)

    # sine table
    fractions = [abs(abs(2048 * math.cos(2 * math.pi * p / 128)) % 1 - 0.5) for p in range(128)]
    _check(results, "sine table", COS_TABLE[0] == 2048 and SIN_TABLE[32] == 2048
           and COS_TABLE[64] == -2048 and min(fractions) > 1e-6,
           f"C(16)={COS_TABLE[16]} S(1)={SIN_TABLE[1]}, closest to a half {min(fractions):.4f}")

    # table lengths
    _check(results, "tone tables", len(L_STF) == 53 and len(L_LTF) == 53
           and len(HT_LTF_20) == 57 and len(HT_LTF_40) == 117)

    # fixed-point IFFT against numpy
    for size in (64, 128):
        worst = 0.0
        worst_sum = 0.0
        for _ in range(200):
            amplitude = rng.choice((2000, 8000, 20000))
            words = [(rng.randint(-amplitude, amplitude), rng.randint(-amplitude, amplitude))
                     for _ in range(size)]
            fixed = ifft_fixed(words)
            bits = size.bit_length() - 1
            got = np.array([complex(*fixed[bitrev(m, bits)]) for m in range(size)])
            spectrum = np.array([complex(*w) if used_bin(size, b) else 0
                                 for b, w in enumerate(words)])
            expected = np.fft.ifft(spectrum)
            error = np.abs(got - expected)
            worst = max(worst, float(np.max(np.abs(got.real - expected.real))),
                        float(np.max(np.abs(got.imag - expected.imag))))
            worst_sum = max(worst_sum, float(np.sqrt(np.mean(error ** 2))))
        _check(results, f"IFFT {size} against numpy", worst < 4.0,
               f"max part error {worst:.2f} LSB, rms {worst_sum:.2f} LSB")

    # rotation against floating point
    worst = 0.0
    for _ in range(2000):
        point = (rng.randint(-1400, 1400), rng.randint(-1400, 1400))
        tone, shift = rng.randint(-58, 58), rng.randint(0, 127)
        got = complex(*rotate(point, (tone * shift) % 128))
        expected = complex(*point) * np.exp(2j * np.pi * tone * shift / 128)
        worst = max(worst, abs(got.real - expected.real), abs(got.imag - expected.imag))
    _check(results, "HT cyclic shift against numpy", worst < 1.5, f"max part error {worst:.2f} LSB")

    # L-LTF shape, 20 and 40 MHz
    for ctrl, label in ((0x00, "20"), (0x02, "40")):
        config = Config.from_registers(ctrl, 0x18081000, 0x00003210, 0x40000000)
        fields = field_list(config)
        lltf = next(f for f in fields if f.name == "L-LTF")
        streams = broadcast(config, lltf)
        size = config.size
        for chain in range(CHAINS):
            words = readout(config, lltf, ifft_fixed(map_tones(config, lltf, streams, None, chain)), chain)
            x = _complex_samples(words)
            g = lltf.prefix
            halves = np.array_equal(x[g:g + size], x[g + size:g + 2 * size])
            prefix = np.array_equal(x[:g], x[size:size + g])
            if chain == 0:
                spectrum = np.zeros(size, complex)
                for t, k in enumerate(config.tones):
                    spectrum[k % size] = complex(*streams[0][t]) * 16
                reference = np.fft.ifft(spectrum) / 4
                reference = np.concatenate([reference[-g:], reference, reference])
                error = float(np.max(np.abs(x - reference)))
                _check(results, f"L-LTF {label} MHz against numpy", error < 2.0,
                       f"max error {error:.2f} LSB, peak {np.max(np.abs(x)):.0f}")
            shifted = _complex_samples(readout(
                config, lltf, ifft_fixed(map_tones(config, lltf, streams, None, 0)), 0))
            lcs = config.legacy_shift[chain] * size // 64
            cyclic = np.array_equal(x[g:g + size], np.roll(shifted[g:g + size], -lcs))
            _check(results, f"L-LTF {label} MHz chain {chain} halves, prefix, shift",
                   halves and prefix and cyclic)

    # L-STF period of 0.8 us
    config = Config.from_registers(0x00, 0x18081000, 0, 0x40000000)
    lstf = field_list(config)[0]
    x = _complex_samples(readout(config, lstf, ifft_fixed(
        map_tones(config, lstf, broadcast(config, lstf), None, 0)), 0))
    _check(results, "L-STF 16-sample period", np.array_equal(x[:144], x[16:160]))

    # slot timeline and sample counts
    config = Config.from_registers(0x36, 0x18081000, 0x3210, 0x40000000 | 12)
    fields = field_list(config)
    lengths = slot_lengths(config, fields)
    starts = slot_starts(lengths)
    _check(results, "workload slot grid", len(lengths) == 24 and starts[0] == 1100
           and starts[-1] == 1100 + 12 * 550 + 11 * 495
           and sum(sum(f.samples) for f in fields) == 3648,
           f"{len(lengths)} slots, last slot at t0+{starts[-1]}")

    # admission leads
    leads = []
    for n in range(1, 5):
        config = Config.from_registers(0x03 | (n - 1) << 4, 0x18081000, 0x3210, 0x40000001)
        fields = field_list(config)
        lengths = slot_lengths(config, fields)
        sig = next(f for f in fields if f.kind == "sig")
        leads.append(field_schedule(config, sig, lengths, slot_starts(lengths)).admission_lead)
    _check(results, "greenfield 40 MHz HT-SIG leads", leads == [980, 980, 980, 996], str(leads))

    # identity matrix equals pass-through on chain 0
    config = Config.from_registers(0x03, 0, 0, 0x40000001)
    fields = field_list(config)
    data = next(f for f in fields if f.kind == "data")
    pts = [[(rng.randint(-1500, 1500), rng.randint(-1500, 1500)) for _ in config.tones]]
    streams = broadcast(config, data, pts)
    mapped = map_tones(config, data, streams, Matrix.identity(), 0)
    expected = [(16 * p[0], 16 * p[1]) if k < 0 else (-16 * p[1], 16 * p[0])
                for k, p in zip(config.tones, pts[0])]
    _check(results, "identity matrix is 16 x point, j x 16 x point above tone 0",
           all(mapped[k % 128] == e for k, e in zip(config.tones, expected)))

    # data symbol end to end against floating point
    for ctrl in (0x27, 0x14):
        config = Config.from_registers(ctrl, 0x18081000, 0x3210, 0x40000001)
        matrix = Matrix()
        for c in range(CHAINS):
            for s in range(4):
                matrix.coef[c][s] = [(rng.randint(-500, 500), rng.randint(-500, 500))
                                     for _ in range(128)]
        fields = field_list(config)
        pts = [[[(rng.randint(-1000, 1000), rng.randint(-1000, 1000)) for _ in config.tones]
                for _ in range(config.streams)] if f.kind == "data" else
               [(rng.choice((-1024, 1024)), 0)] * SIGNAL_POINTS for f in point_fields(fields)]
        result = simulate_packet(config, pts, matrix)
        data = fields[-1]
        count = sum(data.samples)
        got = np.array([[complex(*unpack(chains[c])) for _, chains in result.samples[-count:]]
                        for c in range(CHAINS)])
        size = config.size
        worst = 0.0
        for c in range(CHAINS):
            spectrum = np.zeros(size, complex)
            for t, k in enumerate(config.tones):
                for s in range(config.streams):
                    x = complex(*pts[-1][s][t]) * np.exp(2j * np.pi * k * config.ht_shift[s] / 128)
                    if config.wide and k > 0:
                        x *= 1j
                    spectrum[k % size] += x * complex(*matrix.coef[c][s][k % size]) / 1024 * 16
            y = np.fft.ifft(spectrum) / 4
            expected = np.concatenate([y[-data.prefix:], y])
            worst = max(worst, float(np.max(np.abs(got[c] - expected))))
        _check(results, f"data symbol, CTRL {ctrl:#04x}, against numpy", worst < 3.0,
               f"max error {worst:.2f} LSB, {count} samples x 4 chains")

    # 40 MHz fields against the standard, tone by tone and sample by sample
    for ctrl, ht_csd, leg_csd in ((0x32, 0x5A0B2713, 0x0000B2E4), (0x27, 0x30456C08, 0x00003210)):
        config = Config.from_registers(ctrl, ht_csd, leg_csd, 0x40000001)
        label = (f"40 MHz {'greenfield' if config.greenfield else 'mixed mode'}, "
                 f"{config.streams} streams{', short GI' if config.short_gi else ''}")
        matrix = Matrix()
        gain = 0.95 * 1024 / config.streams
        for c in range(CHAINS):
            for s in range(4):
                matrix.coef[c][s] = [(round(gain * math.cos(a)), round(gain * math.sin(a)))
                                     for a in (rng.uniform(0, 2 * math.pi) for _ in range(128))]
        fields = field_list(config)
        pts = [[[(rng.randint(-1000, 1000), rng.randint(-1000, 1000)) for _ in config.tones]
                for _ in range(config.streams)] if f.kind == "data" else
               [(rng.randint(-1024, 1024), rng.randint(-1024, 1024)) for _ in range(SIGNAL_POINTS)]
               for f in point_fields(fields)]
        by_name = dict(zip((f.name for f in point_fields(fields)), pts))

        errors = {}
        for fld in fields:
            points = by_name.get(fld.name)
            for s, row in enumerate(broadcast(config, fld, points)):
                error = np.array([complex(*v) for v in row]) - _standard_tones(config, fld, points, s)
                part = float(max(np.max(np.abs(error.real)), np.max(np.abs(error.imag))))
                errors[fld.name] = max(errors.get(fld.name, 0.0), part)
        off = [name for name, error in errors.items() if error >= 1.5]
        _check(results, f"{label}, tone values against the standard", not off,
               f"max part error {max(errors.values()):.2f} LSB"
               + (f", off in {' '.join(off)}" if off else ""))

        result = simulate_packet(config, pts, matrix)
        got = np.array([[complex(*unpack(chains[c])) for _, chains in result.samples]
                        for c in range(CHAINS)])
        errors, peak, first = {}, 0.0, 0
        for fld in fields:
            count = sum(fld.samples)
            for c in range(CHAINS):
                expected = _standard_samples(config, fld, by_name.get(fld.name), matrix, c)
                error = float(np.max(np.abs(got[c][first:first + count] - expected)))
                errors[fld.name] = max(errors.get(fld.name, 0.0), error)
                peak = max(peak, float(np.max(np.abs(expected))))
            first += count
        off = [name for name, error in errors.items() if error >= 3.0]
        _check(results, f"{label}, samples against the standard", not off and peak < 2000,
               f"max error {max(errors.values()):.2f} LSB, peak {peak:.0f}, {first} samples x 4 chains"
               + (f", off in {' '.join(off)}" if off else ""))

    # registers, CHAIN_OFF and the copy at the start word
    regs = Registers()
    reads = [regs.read(ADDR_ID), regs.read(ADDR_CTRL)]
    regs.write(ADDR_CTRL, 0xFFFFFFFF)
    reads.append(regs.read(ADDR_CTRL))
    regs.write(ADDR_CTRL, 0x00000A25)
    config = regs.start(0x40000003)
    regs.write(ADDR_CTRL, 0x00000500)
    errors = [regs.write(ADDR_ID, 0), regs.write(0x03C, 0), regs.write(ADDR_CNT_CLEAR, 0x1F),
              regs.write(ADDR_BIST_STATUS, 0)]
    _check(results, "ID, CTRL and the start word copy",
           reads == [(0x534D0003, False), (0, False), (0xF37, False)]
           and regs.read(ADDR_CTRL) == (0x500, False) and config.chain_off == 0xA
           and config.streams == 3 and config.ctrl == 0xA25 and errors == [True, True, False, True])

    # a disabled chain sends zeros, the others as with CHAIN_OFF at 0
    matrix = Matrix()
    for c in range(CHAINS):
        for s in range(4):
            matrix.coef[c][s] = [(rng.randint(-600, 600), rng.randint(-600, 600)) for _ in range(128)]
    for ctrl in (0x0610, 0x0D21, 0x0F05):
        config = Config.from_registers(ctrl, 0x18081000, 0x3210, 0x40000001)
        everyone = Config.from_registers(ctrl & 0xFF, 0x18081000, 0x3210, 0x40000001)
        pts = [[[(rng.randint(-900, 900), rng.randint(-900, 900)) for _ in config.tones]
                for _ in range(config.streams)] if f.kind == "data" else
               [(0, rng.choice((-1024, 1024)))] * SIGNAL_POINTS for f in point_fields(field_list(config))]
        off = simulate_packet(config, pts, matrix)
        on = simulate_packet(everyone, pts, matrix)
        same = [off.samples[n][0] == on.samples[n][0] for n in range(len(on.samples))]
        chains_ok = all(
            all(off.samples[n][1][c] == (on.samples[n][1][c] if config.chain_on(c) else 0)
                for n in range(len(on.samples)))
            for c in range(CHAINS))
        _check(results, f"CTRL {ctrl:#06x}, chains off as zeros, the rest unchanged",
               len(off.samples) == len(on.samples) and all(same) and chains_ok
               and off.point_words == on.point_words,
               f"{len(on.samples)} sample cycles")

    # memory self-test on the macro model, every fault class found
    for width, ports in ((32, "AB"), (48, "A")):
        clean = FaultyMacro(width)
        operations, failed = self_test(clean, ports)
        board = all(clean.words[a] == background(width, a, True) for a in range(BIST_WORDS))
        _check(results, f"self-test of a clean {width}-bit macro on port {ports}",
               not failed and board and operations == 2560 * 2 * len(ports),
               f"{operations} operations, checkerboard left {board}")
        faults = [("sa0", 17, 5), ("sa1", 200, width - 1), ("tfrise", 3, 0), ("tffall", 255, 7),
                  ("cfinv", 40, 2), ("cfid", 128, 9), ("addr", 6, 1), ("addr", 0, 0)]
        if ports == "AB":
            faults.append(("bdout", 11, 1))
        missed = [fault for fault in faults if not self_test(FaultyMacro(width, [fault]), ports)[1]]
        _check(results, f"self-test of a {width}-bit macro finds every fault class",
               not missed, f"missed {missed}" if missed else f"{len(faults)} faults")
    port_a_only = FaultyMacro(32, [("bdout", 11, 1)])
    _check(results, "a fault of port B alone passes port A", not self_test(port_a_only, "A")[1])
    registers = Registers()
    _check(results, "BIST_CTRL takes writes without error and reads 0",
           registers.write(ADDR_BIST_CTRL, 1) is False and registers.read(ADDR_BIST_CTRL) == (0, False)
           and registers.read(ADDR_ID) == (0x534D0003, False))

    passed = sum(results)
    print(f"{passed} of {len(results)} checks passed")
    return passed == len(results)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--selftest", action="store_true", help="run the built-in checks")
    args = parser.parse_args()
    if args.selftest:
        sys.exit(0 if selftest() else 1)
    parser.print_help()


if __name__ == "__main__":
    main()
