"""Bit-exact reference model of Archerfish-RTU.

lane() gives the result of one ray-node pair exactly as a tile computes it, and TopModel
steps the top's sequencing (fills, collisions, valid flags, fixed latency, counters) one
core cycle at a time. Every step that drops bits rounds outward, so the reported interval
always contains the exact one and a true hit is never reported as a miss.
"""

from dataclasses import dataclass, field
from fractions import Fraction

LANES = 16
LATENCY = 12
DISTANCE_MAX = 4095
ALIGN_FRACTION = 4
ALIGN_LIMIT = 1 << 17
NARROW_LIMIT = 1 << 20
RECIP_DIVIDEND = 1 << 23
ID_VALUE = 0x52545500


def signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


def fold(value):
    return value if value >= 0 else ~value


def floor_scale(value, shift):
    """floor(value * 2**shift)"""
    if shift >= 0:
        return value << shift
    return value >> -shift


def ceil_scale(value, shift):
    """ceil(value * 2**shift)"""
    if shift >= 0:
        return value << shift
    return -((-value) >> -shift)


@dataclass
class Pair:
    origin: tuple
    origin_exp: int
    direction: tuple
    anchor: tuple
    node_exp: int
    box_lo: tuple
    box_hi: tuple
    tag: int = 0


@dataclass
class Matrix:
    rotation: tuple          # nine signed 8-bit entries, row-major, row = instance-frame axis
    exponent: int
    error: int

    def row(self, axis):
        return self.rotation[3 * axis:3 * axis + 3]


@dataclass
class Result:
    valid: int
    hit: int
    distance: int
    tag: int


# Field layouts of the ports and of a matrix cache word

def pack_fields(values, width):
    word = 0
    for index, value in enumerate(values):
        word |= (value & ((1 << width) - 1)) << (index * width)
    return word


def unpack_fields(word, count, width, is_signed):
    values = []
    for index in range(count):
        raw = (word >> (index * width)) & ((1 << width) - 1)
        values.append(signed(raw, width) if is_signed else raw)
    return tuple(values)


def pack_matrix(matrix):
    word = pack_fields(matrix.rotation, 8)
    word |= (matrix.exponent & 0x3F) << 72
    word |= (matrix.error & 0xFFFF) << 78
    return word


def unpack_matrix(word):
    return Matrix(unpack_fields(word, 9, 8, True), (word >> 72) & 0x3F, (word >> 78) & 0xFFFF)


def pack_pair(pair):
    """The 198 data bits of one lane in port order, lowest first: origin, origin_exp,
    direction, anchor, node_exp, box_lo, box_hi, tag."""
    fields = [
        (pack_fields(pair.origin, 12), 36),
        (pair.origin_exp, 6),
        (pack_fields(pair.direction, 8), 24),
        (pack_fields(pair.anchor, 12), 36),
        (pair.node_exp, 6),
        (pack_fields(pair.box_lo, 12), 36),
        (pack_fields(pair.box_hi, 12), 36),
        (pair.tag, 18),
    ]
    word = 0
    position = 0
    for value, width in fields:
        word |= (value & ((1 << width) - 1)) << position
        position += width
    return word


# Lane arithmetic

def bit_length(value):
    return value.bit_length()


def normalize_up(magnitude):
    """12-bit mantissa and exponent with magnitude <= mantissa * 2**exponent."""
    excess = bit_length(magnitude) - 12
    mantissa = ceil_scale(magnitude, -excess)
    if mantissa == 4096:
        return 2048, excess + 1
    return mantissa, excess


def normalize_down(magnitude):
    """12-bit mantissa and exponent with magnitude >= mantissa * 2**exponent."""
    excess = bit_length(magnitude) - 12
    return floor_scale(magnitude, -excess), excess


def align(pair):
    shift = pair.origin_exp - pair.node_exp + ALIGN_FRACTION
    aligned = []
    inexact = []
    overflow = False
    for mantissa in pair.origin:
        value = floor_scale(mantissa, shift)
        if not -ALIGN_LIMIT <= value < ALIGN_LIMIT:
            overflow = True
        aligned.append(value)
        inexact.append(int(shift < 0 and mantissa != value << -shift))
    return aligned, inexact, overflow


def lane_trace(pair, matrix, unfilled=False):
    """Every intermediate of one pair, by pipeline register name."""
    trace = {}
    aligned, inexact, overflow_align = align(pair)
    plane_lo = [pair.anchor[i] + pair.box_lo[i] for i in range(3)]
    plane_hi = [pair.anchor[i] + pair.box_hi[i] for i in range(3)]
    trace.update(A=aligned, ix=inexact, ovf1=overflow_align, PL=plane_lo, PH=plane_hi)

    # rotate
    rotated = []
    rotated_dir = []
    inexact_err = []
    for axis in range(3):
        row = matrix.row(axis)
        rotated.append(sum(row[j] * aligned[j] for j in range(3)))
        rotated_dir.append(sum(row[j] * pair.direction[j] for j in range(3)))
        inexact_err.append(sum(abs(row[j]) * inexact[j] for j in range(3)))
    origin_sum = sum(fold(value) for value in aligned) + 6
    direction_sum = sum(fold(value) for value in pair.direction) + 3
    trace.update(S=rotated, G=rotated_dir, EO=inexact_err, SU=origin_sum, SD=direction_sum)

    # matrix error bounds
    matrix_err = -((-matrix.error * origin_sum) >> 8)
    direction_err = -((-matrix.error * direction_sum) >> 8)
    origin_lo = [rotated[i] - inexact_err[i] - matrix_err for i in range(3)]
    origin_hi = [rotated[i] + inexact_err[i] + matrix_err for i in range(3)]
    dir_lo = [rotated_dir[i] - direction_err for i in range(3)]
    dir_hi = [rotated_dir[i] + direction_err for i in range(3)]
    trace.update(EM=matrix_err, ED=direction_err, SL=origin_lo, SH=origin_hi, GL=dir_lo, GH=dir_hi)

    # narrow the rotated origin to node units with four fraction bits
    narrow = matrix.exponent - 39
    centre_lo = [floor_scale(value, narrow) for value in origin_lo]
    centre_hi = [ceil_scale(value, narrow) for value in origin_hi]
    overflow_narrow = any(not -NARROW_LIMIT <= value < NARROW_LIMIT for value in centre_lo + centre_hi)
    trace.update(CL=centre_lo, CH=centre_hi, ovf2=overflow_narrow)

    near = []
    far = []
    state = []
    farneg = []
    for axis in range(3):
        low, high = dir_lo[axis], dir_hi[axis]
        positive = low > 0
        negative = high < 0
        exact_zero = low == 0 and high == 0
        plane_lo16 = plane_lo[axis] * 16
        plane_hi16 = plane_hi[axis] * 16
        if negative:
            num_near = centre_lo[axis] - plane_hi16
            num_far = centre_hi[axis] - plane_lo16
            mag_lo, mag_hi = -high, -low
        else:
            num_near = plane_lo16 - centre_hi[axis]
            num_far = plane_hi16 - centre_lo[axis]
            mag_lo, mag_hi = low, high

        if not (positive or negative):
            if exact_zero and not (num_near <= 0 <= num_far):
                state.append("empty")
            else:
                state.append("whole")
            near.append(0)
            far.append(DISTANCE_MAX)
            farneg.append(False)
            continue

        mant_hi, exp_hi = normalize_up(mag_hi)
        mant_lo, exp_lo = normalize_down(mag_lo)
        recip_lo = RECIP_DIVIDEND // mant_hi
        recip_hi = -((-RECIP_DIVIDEND) // mant_lo)
        if num_near >= 0:
            recip_near, exp_near = recip_lo, exp_hi
        else:
            recip_near, exp_near = recip_hi, exp_lo
        if num_far >= 0:
            recip_far, exp_far = recip_hi, exp_lo
        else:
            recip_far, exp_far = recip_lo, exp_hi
        product_near = num_near * recip_near
        product_far = num_far * recip_far
        scaled_near = floor_scale(product_near, 19 - matrix.exponent - exp_near)
        scaled_far = ceil_scale(product_far, 19 - matrix.exponent - exp_far)
        trace.setdefault("axes", []).append(dict(
            nN=num_near, nF=num_far, Yh=mant_hi, xh=exp_hi, Yl=mant_lo, xl=exp_lo,
            Rlo=recip_lo, Rhi=recip_hi, PN=product_near, PF=product_far,
            near=scaled_near, far=scaled_far))
        state.append("normal")
        near.append(min(max(scaled_near, 0), DISTANCE_MAX))
        far.append(min(scaled_far, DISTANCE_MAX))
        farneg.append(scaled_far < 0)

    normal = [axis for axis in range(3) if state[axis] == "normal"]
    entry = max([0] + [near[axis] for axis in normal])
    exit_ = min([DISTANCE_MAX] + [far[axis] for axis in normal])
    hit = ("empty" not in state
           and not any(farneg[axis] for axis in normal)
           and entry <= exit_)
    forced = overflow_align or overflow_narrow or unfilled
    if forced:
        hit, distance = True, 0
    else:
        distance = entry if hit else 0
    trace.update(state=state, entry=entry, exit=exit_, forced=forced, hit=int(hit), distance=distance)
    return trace


def lane(pair, matrix, unfilled=False):
    """(hit, distance) of one valid pair."""
    trace = lane_trace(pair, matrix, unfilled)
    return trace["hit"], trace["distance"]


# Exact reference, for tests: the true instance matrix as rationals

def exact_hit(pair, true_matrix):
    """True when the ray (t >= 0) meets the closed box under the exact matrix true_matrix
    (nine Fractions, row-major, world to instance frame)."""
    origin_scale = Fraction(2) ** pair.origin_exp
    node_scale = Fraction(2) ** pair.node_exp
    origin = [value * origin_scale for value in pair.origin]
    direction = [Fraction(value, 128) for value in pair.direction]
    low_t = Fraction(0)
    high_t = None
    for axis in range(3):
        row = true_matrix[3 * axis:3 * axis + 3]
        position = sum(row[j] * origin[j] for j in range(3))
        slope = sum(row[j] * direction[j] for j in range(3))
        plane_lo = (pair.anchor[axis] + pair.box_lo[axis]) * node_scale
        plane_hi = (pair.anchor[axis] + pair.box_hi[axis]) * node_scale
        if slope == 0:
            if not plane_lo <= position <= plane_hi:
                return False
            continue
        first = (plane_lo - position) / slope
        second = (plane_hi - position) / slope
        low_t = max(low_t, min(first, second))
        upper = max(first, second)
        high_t = upper if high_t is None else min(high_t, upper)
    return high_t is None or low_t <= high_t


def stored_matrix(matrix):
    scale = Fraction(2) ** (matrix.exponent - 32) / 128
    return [entry * scale for entry in matrix.rotation]


def exact_entry(pair, true_matrix):
    """Exact entry distance in node units of a hitting pair (for accuracy statistics)."""
    origin_scale = Fraction(2) ** pair.origin_exp
    node_scale = Fraction(2) ** pair.node_exp
    origin = [value * origin_scale for value in pair.origin]
    direction = [Fraction(value, 128) for value in pair.direction]
    low_t = Fraction(0)
    for axis in range(3):
        row = true_matrix[3 * axis:3 * axis + 3]
        position = sum(row[j] * origin[j] for j in range(3))
        slope = sum(row[j] * direction[j] for j in range(3))
        if slope == 0:
            continue
        plane_lo = (pair.anchor[axis] + pair.box_lo[axis]) * node_scale
        plane_hi = (pair.anchor[axis] + pair.box_hi[axis]) * node_scale
        first = (plane_lo - position) / slope
        second = (plane_hi - position) / slope
        low_t = max(low_t, min(first, second))
    return low_t / node_scale


# Top-level sequencing

@dataclass
class Counters:
    groups: int = 0
    pairs: int = 0
    hits: int = 0
    fills: int = 0
    collisions: int = 0
    unfilled: int = 0


@dataclass
class TopModel:
    """One call of step() is one core cycle: the inputs sampled at edge n. It returns the
    results that the next block samples at edge n + LATENCY, or None for lanes without one."""
    lanes: int = LANES
    entries: list = field(default_factory=lambda: [None] * 256)
    filled: list = field(default_factory=lambda: [False] * 256)
    in_flight: list = field(default_factory=list)
    counters: Counters = field(default_factory=Counters)
    count_enable: bool = True
    status_collision: bool = False
    status_unfilled: bool = False

    def reset(self):
        self.filled = [False] * 256
        self.in_flight = []
        self.counters = Counters()
        self.count_enable = True
        self.status_collision = False
        self.status_unfilled = False

    def step(self, ray_valid=False, instance=0, lane_valid=(), pairs=(),
             fill_valid=False, fill_index=0, fill_data=0):
        results = [Result(0, 0, 0, 0) for _ in range(self.lanes)]
        if ray_valid:
            unfilled = not self.filled[instance]
            matrix = None if unfilled else unpack_matrix(self.entries[instance])
            for index in range(self.lanes):
                if index < len(lane_valid) and lane_valid[index]:
                    pair = pairs[index]
                    if unfilled:
                        hit, distance = 1, 0
                    else:
                        hit, distance = lane(pair, matrix)
                    results[index] = Result(1, hit, distance, pair.tag)
            self.count(groups=1, pairs=sum(result.valid for result in results),
                       hits=sum(result.hit for result in results), unfilled=int(unfilled))
            if unfilled:
                self.status_unfilled = True
        if fill_valid:
            if ray_valid:
                self.count(collisions=1)
                self.status_collision = True
            else:
                self.entries[fill_index] = fill_data & ((1 << 128) - 1)
                self.filled[fill_index] = True
                self.count(fills=1)
        self.in_flight.append(results)
        if len(self.in_flight) > LATENCY:
            return self.in_flight.pop(0)
        return None

    def count(self, **events):
        if not self.count_enable:
            return
        for name, amount in events.items():
            value = getattr(self.counters, name) + amount
            setattr(self.counters, name, value & 0xFFFFFFFF)

    def register(self, address):
        values = {
            0: ID_VALUE + self.lanes,
            1: int(self.count_enable),
            2: int(self.status_collision) | (int(self.status_unfilled) << 1),
            3: self.counters.groups,
            4: self.counters.pairs,
            5: self.counters.hits,
            6: self.counters.fills,
            7: self.counters.collisions,
            8: self.counters.unfilled,
        }
        return values.get(address, 0)
