import re
from dataclasses import dataclass, field
from fractions import Fraction
from pathlib import Path

from tsu_fp32 import fma2, fma2_exact, has_special


# tile count from the RTL package, so that model and RTL never disagree
def package_tiles():
    text = (Path(__file__).resolve().parent.parent / "rtl/common/tsu_pkg.sv").read_text()
    return int(re.search(r"NUM_TILES\s*=\s*(\d+)", text).group(1))


NUM_TILES = package_tiles()
NUM_PORTS = 4

SIGN = 0x80000000
MAGNITUDE = 0x7FFFFFFF

SCALE_X = 0
SCALE_Y = 1
OFFSET_X = 2
OFFSET_Y = 3
HALF_PIXEL_X = 4
HALF_PIXEL_Y = 5
SCISSOR_X = 6
SCISSOR_Y = 7
INTERLEAVE = 8
CULL_MODE = 9
NUM_REGISTERS = 10

# bits a register keeps; the others read as zero
REGISTER_MASK = (0xFFFFFFFF,) * 8 + (0xFF07, 0x3)

FLAG_KILLED = 0x01
FLAG_OVERFLOW = 0x02
FLAG_REJECTED = 0x04
FLAG_CULLED = 0x08
FLAG_ZERO_AREA = 0x10
FLAG_EMPTY_BOX = 0x20
FLAG_BACK_FACING = 0x40
FLAG_GUARD = 0x80

OUTCOMES = ("drawn", "killed", "rejected", "overflow", "zero_area", "culled", "empty_box")

FIX_LIMIT = (1 << 25) - 1
WIDENING = 2


# binary32 fields

def exponent_field(bits):
    return (bits >> 23) & 0xFF


def flush(bits):
    if exponent_field(bits) == 0:
        return bits & SIGN
    return bits


def is_finite(bits):
    return exponent_field(bits) != 255


# unbiased exponent of a flushed value, with a zero standing in as 2^-102
ZERO_EXPONENT = -102


def exponent(bits):
    if exponent_field(bits) == 0:
        return ZERO_EXPONENT
    return exponent_field(bits) - 127


def to_fraction(bits):
    bits = flush(bits)
    exponent = exponent_field(bits)
    if exponent == 255:
        raise ValueError(f"{bits:08x} is not finite")
    if exponent == 0:
        return Fraction(0)
    magnitude = ((1 << 23) | (bits & 0x7FFFFF)) * Fraction(2) ** (exponent - 150)
    return -magnitude if bits & SIGN else magnitude


# reciprocal

def seed(index):
    divisor = 129 + 2 * index
    return (2 * 131072 + divisor) // (2 * divisor)


SEED_TABLE = tuple(seed(index) for index in range(64))


def reciprocal_integer(fraction_bits):
    m = (1 << 13) | (fraction_bits >> 10)
    t = SEED_TABLE[fraction_bits >> 17]
    p = m * t
    assert p <= 1 << 24
    d = ((1 << 24) - p) >> 10
    return (t * d) >> 11


def reciprocal(w_bits):
    exponent = exponent_field(w_bits) - 127
    return Fraction(reciprocal_integer(w_bits & 0x7FFFFF)) * Fraction(2) ** (-12 - exponent)


# box arithmetic

def floor_log2(value):
    exponent = value.numerator.bit_length() - value.denominator.bit_length()
    if Fraction(2) ** exponent > value:
        exponent -= 1
    return exponent


def trunc16(value):
    if value == 0:
        return Fraction(0)
    magnitude = abs(value)
    step = Fraction(2) ** (floor_log2(magnitude) - 15)
    kept = (magnitude // step) * step
    return kept if value > 0 else -kept


def fix(value):
    magnitude = min(int(abs(value) * 256), FIX_LIMIT)
    return magnitude if value >= 0 else -magnitude


def screen_position(coordinate_bits, w_bits, scale_bits, offset_bits):
    u = trunc16(to_fraction(coordinate_bits) * reciprocal(w_bits))
    v = trunc16(u * to_fraction(scale_bits))
    return fix(v) + fix(to_fraction(offset_bits))


def pixel_index(coordinate_bits, w_bits, scale_bits, offset_bits):
    return screen_position(coordinate_bits, w_bits, scale_bits, offset_bits) >> 8


# triangle and configuration fields

def vertex_field(triangle, vertex, component):
    return (triangle >> (128 * vertex + 32 * component)) & 0xFFFFFFFF


def triangle_tag(triangle):
    return (triangle >> 384) & 0xFFFF


def make_triangle(vertices, tag=0):
    value = tag << 384
    for vertex, components in enumerate(vertices):
        for component, bits in enumerate(components):
            value |= (bits & 0xFFFFFFFF) << (128 * vertex + 32 * component)
    return value


def make_config(registers):
    return [registers[index] & REGISTER_MASK[index] for index in range(NUM_REGISTERS)]


def config_word(registers):
    value = 0
    for index in range(NUM_REGISTERS):
        value |= (registers[index] & 0xFFFFFFFF) << (32 * index)
    return value


def check_config(registers):
    for index in (SCALE_X, SCALE_Y, OFFSET_X, OFFSET_Y):
        if not is_finite(registers[index]):
            raise ValueError(f"register {index} = {registers[index]:08x} is not finite")


# result record

def pack_record(coefficients, determinant, box, tag, flags):
    value = 0
    for index, bits in enumerate(coefficients):
        value |= bits << (32 * index)
    value |= determinant << 288
    for index, bound in enumerate(box):
        value |= (bound & 0xFFFF) << (320 + 16 * index)
    value |= tag << 384
    value |= flags << 400
    return value


def killed_record(tag, flags):
    return pack_record([0] * 9, 0, (0xFFFF, 0xFFFF, 0, 0), tag, flags)


def unpack_record(record):
    coefficients = [(record >> (32 * index)) & 0xFFFFFFFF for index in range(9)]
    box = tuple((record >> (320 + 16 * index)) & 0xFFFF for index in range(4))
    return {
        "a": coefficients[0::3],
        "b": coefficients[1::3],
        "c": coefficients[2::3],
        "det": (record >> 288) & 0xFFFFFFFF,
        "box": box,
        "tag": (record >> 384) & 0xFFFF,
        "flags": (record >> 400) & 0xFF,
    }


# port mask

def parities(low, high, shift):
    first = low >> shift
    last = high >> shift
    if first == last:
        return (first & 1,)
    return (0, 1)


def port_mask(box, interleave):
    xmin, ymin, xmax, ymax = box
    shift = (interleave & 7) + 3
    mask = 0
    for x_parity in parities(xmin, xmax, shift):
        for y_parity in parities(ymin, ymax, shift):
            q = x_parity + 2 * y_parity
            mask |= 1 << ((interleave >> (8 + 2 * q)) & 3)
    return mask


# whole triangle

@dataclass
class Operation:
    name: str
    inputs: tuple
    negate: bool
    round_up: bool
    bits: int
    overflow: bool
    value: Fraction = None
    exact: bool = False
    flushed: bool = False


@dataclass
class Result:
    outcome: str
    mask: int
    record: int
    flags: int
    clip_codes: tuple = ()
    operations: list = field(default_factory=list)
    box: tuple = ()
    back_facing: bool = False
    certain: bool = False
    exact: bool = False
    box_only: bool = False


def clip_code(x, y, z, w):
    code = 0
    if x < -w:
        code |= 1
    if x > w:
        code |= 2
    if y < -w:
        code |= 4
    if y > w:
        code |= 8
    if z < 0:
        code |= 16
    if z > w:
        code |= 32
    return code


EDGE_PAIRS = ((1, 2), (2, 0), (0, 1))


# t_i for each nonzero w_i (None where w_i is zero), then t_3 from p
def winding_terms(w, c, p):
    terms = [exponent(w[i]) + exponent(c[i]) - 23 if w[i] & MAGNITUDE else None for i in range(3)]
    return terms + [exponent(p) - 24]


def winding_bound(w, c, p):
    return max(term for term in winding_terms(w, c, p) if term is not None)


def winding_certain(w, c, p, determinant):
    return (determinant & MAGNITUDE) != 0 and exponent(determinant) >= winding_bound(w, c, p) + 3


COEFFICIENTS = ("a0", "b0", "c0", "a1", "b1", "c1", "a2", "b2", "c2")
FIRST_OPERATIONS = ("c2", "c0", "c1", "p", "a0", "b0", "a1", "b1", "a2", "det", "b2")


def repeated_vertex(values):
    return any(values[j][0] == values[k][0] and values[j][1] == values[k][1] and values[j][3] == values[k][3]
               for j, k in EDGE_PAIRS)


def evaluate(registers, triangle):
    check_config(registers)
    tag = triangle_tag(triangle)
    raw = [[vertex_field(triangle, vertex, component) for component in range(4)] for vertex in range(3)]

    # classification
    if not all(is_finite(bits) for vertex in raw for bits in vertex):
        return Result("killed", 0x1, killed_record(tag, FLAG_KILLED), FLAG_KILLED)
    vertices = [[flush(bits) for bits in vertex] for vertex in raw]
    values = [[to_fraction(bits) for bits in vertex] for vertex in vertices]
    codes = tuple(clip_code(*vertex) for vertex in values)
    rejected = (codes[0] & codes[1] & codes[2]) != 0

    # fused operations in issue order
    operations = []

    def issue(name, a, b, c, d, e, negate, round_up):
        bits, overflow = fma2(a, b, c, d, e, negate, round_up)
        operation = Operation(name, (a, b, c, d, e), negate, round_up, bits, overflow)
        if not has_special(a, b, c, d, e):
            operation.value = fma2_exact(a, b, c, d, e, negate)
            operation.exact = not overflow and to_fraction(bits) == operation.value
            operation.flushed = (bits & MAGNITUDE) == 0 and operation.value != 0
        operations.append(operation)
        return bits

    x = [vertex[0] for vertex in vertices]
    y = [vertex[1] for vertex in vertices]
    w = [vertex[3] for vertex in vertices]
    a = [0] * 3
    b = [0] * 3
    c = [0] * 3
    for i in (2, 0, 1):
        j, k = EDGE_PAIRS[i]
        c[i] = issue(f"c{i}", x[j], y[k], y[j], x[k], 0, True, False)
    p = issue("p", w[2], c[2], 0, 0, 0, False, False)
    for i, coefficient in ((0, "a"), (0, "b"), (1, "a"), (1, "b"), (2, "a")):
        j, k = EDGE_PAIRS[i]
        if coefficient == "a":
            a[i] = issue(f"a{i}", y[j], w[k], w[j], y[k], 0, True, False)
        else:
            b[i] = issue(f"b{i}", w[j], x[k], x[j], w[k], 0, True, False)
    determinant = issue("det", w[0], c[0], w[1], c[1], p, False, False)
    j, k = EDGE_PAIRS[2]
    b[2] = issue("b2", w[j], x[k], x[j], w[k], 0, True, False)

    # winding and dilation
    # the sign bit of a nearest result is the sign of the exact value, zero gives +0
    named = {operation.name: operation for operation in operations}
    exact = all(named[name].exact for name in ("c0", "c1", "c2", "p"))
    certain = (exact and named["det"].value != 0) or winding_certain(w, c, p, determinant)
    box_only = not certain or any(named[name].flushed for name in COEFFICIENTS)
    negative = bool(determinant & SIGN)
    back_facing = certain and negative
    front_facing = certain and not negative
    if negative:
        a = [bits ^ SIGN for bits in a]
        b = [bits ^ SIGN for bits in b]
        c = [bits ^ SIGN for bits in c]
    dilated = [0] * 3
    for i in range(3):
        dilated[i] = issue(f"c{i}'", a[i] & MAGNITUDE, registers[HALF_PIXEL_X],
                           b[i] & MAGNITUDE, registers[HALF_PIXEL_Y], c[i], False, True)
    overflow = any(named[name].overflow for name in FIRST_OPERATIONS) or \
        (not box_only and any(operation.overflow for operation in operations))

    # the dilations run with the sign of det either way, but a box-only triangle delivers no edges
    if box_only:
        a = [0] * 3
        b = [0] * 3
        dilated = [0] * 3

    # bounding box
    scissor = (registers[SCISSOR_X] & 0xFFFF, registers[SCISSOR_Y] & 0xFFFF,
               registers[SCISSOR_X] >> 16, registers[SCISSOR_Y] >> 16)
    guard = any(vertex[3] <= 0 for vertex in values)
    if guard:
        box = scissor
    else:
        xs = [pixel_index(vertex[0], vertex[3], registers[SCALE_X], registers[OFFSET_X]) for vertex in vertices]
        ys = [pixel_index(vertex[1], vertex[3], registers[SCALE_Y], registers[OFFSET_Y]) for vertex in vertices]
        box = (max(min(xs) - WIDENING, scissor[0]), max(min(ys) - WIDENING, scissor[1]),
               min(max(xs) + WIDENING, scissor[2]), min(max(ys) + WIDENING, scissor[3]))
    empty = box[0] > box[2] or box[1] > box[3]

    # culling
    zero_area = repeated_vertex(values) or (exact and named["det"].value == 0)
    cull_mode = registers[CULL_MODE] & 3
    culled = cull_mode == 3 or bool((cull_mode & 1 and back_facing) or (cull_mode & 2 and front_facing))

    flags = 0
    for condition, flag in ((overflow, FLAG_OVERFLOW), (rejected, FLAG_REJECTED), (culled, FLAG_CULLED),
                            (zero_area, FLAG_ZERO_AREA), (empty, FLAG_EMPTY_BOX),
                            (back_facing, FLAG_BACK_FACING), (guard, FLAG_GUARD)):
        if condition:
            flags |= flag
    coefficients = []
    for i in range(3):
        coefficients += [a[i], b[i], dilated[i]]
    record = pack_record(coefficients, determinant, box, tag, flags)
    result = Result("drawn", 0, record, flags, codes, operations, box, back_facing, certain, exact, box_only)

    # outcome
    if rejected:
        result.outcome = "rejected"
    elif overflow:
        result.outcome = "overflow"
        result.mask = 0x1
        result.flags = FLAG_OVERFLOW
        result.record = killed_record(tag, FLAG_OVERFLOW)
    elif zero_area:
        result.outcome = "zero_area"
    elif culled:
        result.outcome = "culled"
    elif empty:
        result.outcome = "empty_box"
    else:
        result.mask = port_mask(box, registers[INTERLEAVE])
    return result


# whole block

def run_block(configs, triangles, selections):
    return [evaluate(configs[selection], triangle) for triangle, selection in zip(triangles, selections)]


def port_streams(results):
    streams = [[] for _ in range(NUM_PORTS)]
    for sequence, result in enumerate(results):
        for port in range(NUM_PORTS):
            if result.mask >> port & 1:
                streams[port].append((sequence, result.record))
    return streams


# register ring

TOP_NODE = 14
BROADCAST_NODE = 15
COMMIT = 0
STATUS = 1
STATUS_PENDING = 0x1
STATUS_WRITE_DROPPED = 0x2
STATUS_CONFIG_VALID = 0x4


@dataclass
class Packet:
    valid: bool
    write: bool
    address: int
    data: object


# packets are handled whole in entry order, which matches the hardware because no packet
# overtakes another and staging registers change only through packets. the commit
# handshake runs on gclk, so the caller reports the copy and the end of the commit.
class Ring:
    def __init__(self, num_tiles=NUM_TILES):
        self.num_tiles = num_tiles
        self.staging = [[None] * NUM_REGISTERS for _ in range(num_tiles)]
        self.active = None
        self.committed = None
        self.pending = False
        self.copied = False
        self.write_dropped = False
        self.config_valid = False

    def status(self):
        value = 0
        if self.pending:
            value |= STATUS_PENDING
        if self.write_dropped:
            value |= STATUS_WRITE_DROPPED
        if self.config_valid:
            value |= STATUS_CONFIG_VALID
        return value

    def read(self, address):
        node = address >> 4
        register = address & 15
        if node < self.num_tiles:
            return self.staging[node][register] if register < NUM_REGISTERS else 0
        if node == TOP_NODE and register == STATUS:
            return self.status()
        return 0

    def write(self, address, data):
        node = address >> 4
        register = address & 15
        if node == TOP_NODE:
            if register == COMMIT:
                if self.pending:
                    self.write_dropped = True
                    return False
                self.pending = True
                self.copied = False
                self.committed = [list(registers) for registers in self.staging]
            elif register == STATUS and data & STATUS_WRITE_DROPPED:
                self.write_dropped = False
            return True
        if self.pending:
            self.write_dropped = True
            return False
        if register < NUM_REGISTERS:
            targets = range(self.num_tiles) if node == BROADCAST_NODE else [node] if node < self.num_tiles else []
            for tile in targets:
                self.staging[tile][register] = data & REGISTER_MASK[register]
        return True

    def packet(self, write, address, data=0):
        if write:
            return Packet(self.write(address, data), True, address, data)
        return Packet(True, False, address, self.read(address))

    def copy(self):
        if self.pending and not self.copied:
            self.active = self.committed
            self.copied = True
            self.config_valid = True

    def commit_end(self):
        self.copy()
        self.pending = False

    def ring_reset(self):
        if self.pending and not self.copied:
            self.config_valid = False
        self.pending = False
        self.write_dropped = False

    def reset(self):
        self.config_valid = False
        self.active = None
        self.copied = False
