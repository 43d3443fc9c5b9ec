import argparse
import math
import random
import struct
import sys
from collections import Counter
from fractions import Fraction
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import tsu_model as model  # noqa: E402

SETS = ("workload", "random", "special", "burst", "sliver", "ring", "reciprocal")

QUIET_NAN = 0x7FC00000
SIGNALING_NAN = 0x7F800001
NEGATIVE_NAN = 0xFFC00001
POSITIVE_INFINITY = 0x7F800000
NEGATIVE_INFINITY = 0xFF800000
SMALL_DENORMAL = 0x00000001
LARGE_NEGATIVE_DENORMAL = 0x807FFFFF
NEGATIVE_ZERO = 0x80000000
MAX_FINITE = 0x7F7FFFFF


# binary32 helpers

def bits(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def power(exponent, negative=False):
    return ((exponent + 127) << 23) | (negative << 31)


def exact_bits(value):
    pattern = bits(float(value))
    assert model.to_fraction(pattern) == value, value
    return pattern


def scaled(significand, exponent):
    """binary32 pattern of significand * 2**exponent, which must be exact"""
    value = Fraction(significand) * Fraction(2) ** exponent
    pattern = bits(float(value))
    assert model.to_fraction(pattern) == value, (significand, exponent)
    return pattern


def exact_value(operation):
    a, b, c, d, e = (model.to_fraction(x) for x in operation.inputs)
    second = c * d
    return a * b + (-second if operation.negate else second) + e


def is_tie(value):
    if value == 0:
        return False
    magnitude = abs(value)
    step = Fraction(2) ** (model.floor_log2(magnitude) - 23)
    return (magnitude / step) % 1 == Fraction(1, 2)


def operation(result, name):
    return next(op for op in result.operations if op.name == name)


# winding bound of an evaluated triangle, from w, c, p and det as the fused unit saw them

def winding_inputs(result):
    det = operation(result, "det")
    p = operation(result, "p")
    w = [det.inputs[0], det.inputs[2], p.inputs[0]]
    return w, [operation(result, f"c{i}").bits for i in range(3)], p.bits, det.bits


def winding_terms(result):
    return model.winding_terms(*winding_inputs(result)[:3])


def winding_margin(result):
    """e(det) - T, or None for a zero det"""
    w, c, p, det = winding_inputs(result)
    if det & model.MAGNITUDE == 0:
        return None
    return model.exponent(det) - model.winding_bound(w, c, p)


def largest_terms(result):
    terms = winding_terms(result)
    bound = max(term for term in terms if term is not None)
    return [index for index, term in enumerate(terms) if term == bound]


def exact_determinant(triangle):
    vertices = [[model.to_fraction(model.vertex_field(triangle, i, k)) for k in (0, 1, 3)] for i in range(3)]
    total = Fraction(0)
    for i, (j, k) in enumerate(model.EDGE_PAIRS):
        x_j, y_j, _ = vertices[j]
        x_k, y_k, _ = vertices[k]
        total += vertices[i][2] * (x_j * y_k - y_j * x_k)
    return total


def sign(value):
    return (value > 0) - (value < 0)


def det_sign(result):
    det = operation(result, "det").bits
    if det & model.MAGNITUDE == 0:
        return 0
    return -1 if det & model.SIGN else 1


def coefficients_zero(result):
    return result.record & ((1 << 288) - 1) == 0


def uncertain(result):
    return result.outcome == "drawn" and not result.certain and result.box_only and coefficients_zero(result) \
        and not result.flags & model.FLAG_BACK_FACING


def certain(winding, outcome="drawn"):
    """a certain winding of the given sign (1 front, -1 back) that keeps its edges"""
    return lambda result: result.outcome == outcome and result.certain and not result.box_only \
        and result.back_facing == (winding < 0) and (outcome != "drawn" or not coefficients_zero(result))


def flushed_names(result):
    return [name for name in model.COEFFICIENTS if operation(result, name).flushed]


def inexact_names(result):
    return [name for name in ("c0", "c1", "c2", "p") if not operation(result, name).exact]


# configurations

def config(scale_x, scale_y, offset_x, offset_y, half_x, half_y, scissor_x, scissor_y,
           size=2, ports=0xE4, cull=0):
    return model.make_config([
        bits(scale_x) if isinstance(scale_x, float) else scale_x,
        bits(scale_y) if isinstance(scale_y, float) else scale_y,
        bits(offset_x) if isinstance(offset_x, float) else offset_x,
        bits(offset_y) if isinstance(offset_y, float) else offset_y,
        bits(half_x) if isinstance(half_x, float) else half_x,
        bits(half_y) if isinstance(half_y, float) else half_y,
        scissor_x[0] | (scissor_x[1] << 16),
        scissor_y[0] | (scissor_y[1] << 16),
        size | (ports << 8),
        cull,
    ])


def viewport(width, height, size=2, ports=0xE4, cull=0, scissor=None):
    scissor = scissor or ((0, width - 1), (0, height - 1))
    return config(width / 2, height / 2, width / 2, height / 2, 1 / width, 1 / height,
                  scissor[0], scissor[1], size, ports, cull)


def replace(registers, **changes):
    names = {"scale_x": 0, "scale_y": 1, "offset_x": 2, "offset_y": 3, "half_x": 4, "half_y": 5,
             "scissor_x": 6, "scissor_y": 7, "interleave": 8, "cull": 9}
    registers = list(registers)
    for name, value in changes.items():
        registers[names[name]] = value
    return model.make_config(registers)


def screen_vertex(registers, px, py, w=1.0, z=0.5):
    scale_x = float(model.to_fraction(registers[model.SCALE_X]))
    scale_y = float(model.to_fraction(registers[model.SCALE_Y]))
    offset_x = float(model.to_fraction(registers[model.OFFSET_X]))
    offset_y = float(model.to_fraction(registers[model.OFFSET_Y]))
    x = (px - offset_x) / scale_x
    y = (py - offset_y) / scale_y
    return [bits(x * w), bits(y * w), bits(z * w), bits(w)]


def screen_triangle(registers, points, tag, ws=(1.0, 1.0, 1.0), zs=(0.5, 0.5, 0.5)):
    return model.make_triangle(
        [screen_vertex(registers, px, py, w, z) for (px, py), w, z in zip(points, ws, zs)], tag)


def float_triangle(vertices, tag):
    return model.make_triangle([[bits(value) for value in vertex] for vertex in vertices], tag)


def signed_area(points):
    (x0, y0), (x1, y1), (x2, y2) = points
    return (x1 - x0) * (y2 - y0) - (x2 - x0) * (y1 - y0)


# case collection

class CaseSet:
    def __init__(self, name):
        self.name = name
        self.configs = []
        self.triangles = []
        self.selections = []
        self.labels = []

    def use(self, registers):
        registers = model.make_config(registers)
        if registers not in self.configs:
            self.configs.append(registers)
        return self.configs.index(registers)

    def add(self, registers, triangle, label, expect=None):
        selection = self.use(registers)
        triangle = (triangle & ~(0xFFFF << 384)) | ((len(self.triangles) & 0xFFFF) << 384)
        result = model.evaluate(registers, triangle)
        if expect is not None and not expect(result):
            raise AssertionError(f"{self.name} case '{label}' gave {result.outcome} flags {result.flags:02x}")
        self.triangles.append(triangle)
        self.selections.append(selection)
        self.labels.append(label)
        return result

    def grouped(self):
        order = sorted(range(len(self.triangles)), key=lambda index: self.selections[index])
        grouped = CaseSet(self.name)
        grouped.configs = self.configs
        for index in order:
            triangle = self.triangles[index] & ~(0xFFFF << 384)
            grouped.triangles.append(triangle | ((len(grouped.triangles) & 0xFFFF) << 384))
            grouped.selections.append(self.selections[index])
            grouped.labels.append(self.labels[index])
        return grouped


def outcome_is(*names):
    return lambda result: result.outcome in names


# workload

WORKLOAD_WIDTH = 1920
WORKLOAD_HEIGHT = 1080
WORKLOAD_SCISSOR_Y = 1015


def workload_triangle(rng, registers, kind, tag):
    width, height = WORKLOAD_WIDTH, WORKLOAD_HEIGHT
    front = rng.random() < 0.72
    size = math.exp(rng.uniform(math.log(2.0), math.log(60.0)))
    w_base = math.exp(rng.uniform(math.log(0.5), math.log(500.0)))
    if kind == "large":
        size = rng.uniform(400.0, 2500.0)
    if kind == "far":
        size = rng.uniform(0.3, 2.0)
        w_base = rng.uniform(300.0, 2000.0)
    if kind in ("onscreen", "far", "large", "near", "behind", "degenerate"):
        cx, cy = rng.uniform(0, width), rng.uniform(0, WORKLOAD_SCISSOR_Y)
    elif kind == "edge":
        cx, cy = rng.choice([(rng.uniform(-size, size), rng.uniform(0, height)),
                             (width + rng.uniform(-size, size), rng.uniform(0, height)),
                             (rng.uniform(0, width), rng.uniform(-size, size))])
    elif kind == "offscreen":
        margin = size * 1.5 + 10
        cx, cy = rng.choice([(-margin - rng.uniform(0, 2000), rng.uniform(-500, height + 500)),
                             (width + margin + rng.uniform(0, 2000), rng.uniform(-500, height + 500)),
                             (rng.uniform(-500, width + 500), -margin - rng.uniform(0, 1000)),
                             (rng.uniform(-500, width + 500), height + margin + rng.uniform(0, 1000))])
    elif kind == "hud":
        size = rng.uniform(2.0, 8.0)
        cx, cy = rng.uniform(0, width), rng.uniform(WORKLOAD_SCISSOR_Y + 14, height - 6)
    angle = rng.uniform(0, 2 * math.pi)
    points = []
    for i in range(3):
        theta = angle + i * 2 * math.pi / 3 + rng.uniform(-0.5, 0.5)
        radius = size * rng.uniform(0.45, 1.15)
        points.append((cx + radius * math.cos(theta), cy + radius * math.sin(theta)))
    if (signed_area(points) > 0) != front:
        points[1], points[2] = points[2], points[1]
    if kind == "degenerate":
        shape = rng.random()
        if shape < 0.3:
            points = [points[0]] * 3
        elif shape < 0.7:
            points[2] = points[rng.randrange(2)]
        else:
            t = rng.choice([0.25, 0.5, 0.75])
            points[2] = (points[0][0] + t * (points[1][0] - points[0][0]),
                         points[0][1] + t * (points[1][1] - points[0][1]))
    ws = [w_base * (1 + rng.uniform(-0.08, 0.08)) for _ in range(3)]
    zs = [rng.uniform(0.05, 0.99) for _ in range(3)]
    if kind == "degenerate":
        ws = [w_base] * 3
        zs = [zs[0]] * 3
    if kind == "near":
        count = rng.choice([1, 2, 3])
        for i in rng.sample(range(3), count):
            zs[i] = -rng.uniform(0.01, 0.5)
    vertices = [screen_vertex(registers, px, py, w, z) for (px, py), w, z in zip(points, ws, zs)]
    if kind == "behind":
        # a vertex behind the eye plane, as a clipped mesh edge crossing it would give
        index = rng.randrange(3)
        w = -rng.uniform(0.1, 0.5) * w_base
        x = model.to_fraction(vertices[index][0]) / model.to_fraction(vertices[index][3])
        vertices[index] = [bits(float(x) * w), bits(rng.uniform(-0.3, 0.3) * w), bits(0.5 * w), bits(w)]
    return model.make_triangle(vertices, tag)


def workload_set(rng):
    cases = CaseSet("workload")
    registers = config(960.0, 540.0, 960.0, 540.0, 1 / 1920, 1 / 1080, (0, 1919), (0, WORKLOAD_SCISSOR_Y),
                       size=2, ports=0xE4, cull=1)
    kinds = [("onscreen", 0.780), ("far", 0.040), ("edge", 0.040), ("offscreen", 0.060), ("hud", 0.030),
             ("degenerate", 0.012), ("large", 0.012), ("near", 0.016), ("behind", 0.010)]
    names = [name for name, _ in kinds]
    weights = [weight for _, weight in kinds]
    for index in range(4200):
        kind = rng.choices(names, weights)[0]
        cases.add(registers, workload_triangle(rng, registers, kind, index), kind)
    return cases


# random

def random_config(rng, cull):
    width = rng.choice([64, 320, 640, 1280, 1920, 2560, 3840, 4096])
    height = rng.choice([48, 240, 480, 720, 1080, 1440, 2160, 4096])
    scale_x = width / 2 * (1 + rng.uniform(-0.001, 0.001))
    scale_y = height / 2 * (1 + rng.uniform(-0.001, 0.001)) * rng.choice([1, 1, 1, -1])
    offset_x = width / 2 + rng.uniform(-100, 100)
    offset_y = height / 2 + rng.uniform(-100, 100)
    x0 = rng.randrange(0, width // 2)
    y0 = rng.randrange(0, height // 2)
    scissor_x = (x0, rng.randrange(x0, width))
    scissor_y = (y0, rng.randrange(y0, height))
    return config(scale_x, scale_y, offset_x, offset_y, 1 / width, 1 / height, scissor_x, scissor_y,
                  size=rng.randrange(8), ports=rng.getrandbits(8), cull=cull)


def random_binary32(rng, low, high):
    exponent = rng.randint(low, high)
    return (rng.getrandbits(1) << 31) | ((exponent + 127) << 23) | rng.getrandbits(23)


def frustum_vertex(rng, w_exponent):
    w = math.ldexp(rng.uniform(1, 2), w_exponent) * (-1 if rng.random() < 0.05 else 1)
    x = w * rng.uniform(-1.3, 1.3)
    y = w * rng.uniform(-1.3, 1.3)
    z = w * rng.uniform(-0.2, 1.2)
    return [bits(x), bits(y), bits(z), bits(w)]


def random_triangle(rng, kind, tag):
    if kind == "bits":
        return model.make_triangle([[rng.getrandbits(32) for _ in range(4)] for _ in range(3)], tag)
    if kind == "wide":
        return model.make_triangle([[random_binary32(rng, -40, 40) for _ in range(4)] for _ in range(3)], tag)
    exponent = {"frustum": rng.randint(-30, 30), "huge": rng.randint(40, 70),
                "tiny": rng.randint(-70, -40), "inject": rng.randint(-10, 10)}[kind]
    vertices = [frustum_vertex(rng, exponent + rng.randint(-2, 2)) for _ in range(3)]
    if kind == "inject":
        value = rng.choice([QUIET_NAN, SIGNALING_NAN, NEGATIVE_NAN, POSITIVE_INFINITY, NEGATIVE_INFINITY,
                            SMALL_DENORMAL, LARGE_NEGATIVE_DENORMAL, 0, NEGATIVE_ZERO,
                            rng.getrandbits(23) | (rng.getrandbits(1) << 31)])
        vertices[rng.randrange(3)][rng.randrange(4)] = value
    return model.make_triangle(vertices, tag)


def random_set(rng):
    cases = CaseSet("random")
    configs = [random_config(rng, cull) for cull in (0, 1, 2, 3, 0, 1, 2, 3)]
    kinds = [("bits", 0.10), ("wide", 0.22), ("frustum", 0.43), ("huge", 0.10), ("tiny", 0.05), ("inject", 0.10)]
    names = [name for name, _ in kinds]
    weights = [weight for _, weight in kinds]
    for index in range(2000):
        kind = rng.choices(names, weights)[0]
        registers = configs[index * len(configs) // 2000]
        cases.add(registers, random_triangle(rng, kind, index), kind)
    return cases


# special

def special_set(rng):
    cases = CaseSet("special")
    base = viewport(1024, 768)
    big = viewport(4096, 4096)
    one = power(0)
    half = power(-1)

    def at(registers, points, label, expect=None, ws=(1.0, 1.0, 1.0), zs=(0.5, 0.5, 0.5)):
        return cases.add(registers, screen_triangle(registers, points, 0, ws, zs), label, expect)

    front = [(256.0, 200.0), (820.0, 240.0), (560.0, 650.0)]
    back = [front[0], front[2], front[1]]
    front_vertices = [[-0.5, -0.4, 0.5, 1.0], [0.75, -0.375, 0.625, 1.25], [0.2, 1.4, 1.0, 2.0]]
    front_bits = [[bits(value) for value in vertex] for vertex in front_vertices]

    # plain triangles first
    at(base, front, "front", outcome_is("drawn"))
    at(base, back, "back", lambda r: r.outcome == "drawn" and r.flags == model.FLAG_BACK_FACING)
    cases.add(base, model.make_triangle(front_bits), "front, w 1 to 2", outcome_is("drawn"))
    review = [[0.0, 0.0, 0.5, 1.0], [0.0, 0.5, 0.5, 1.0], [0.5, 0.0, 0.5, 1.0]]
    cases.add(base, float_triangle(review, 0), "review case clockwise", outcome_is("drawn"))
    cases.add(base, float_triangle([review[0], review[2], review[1]], 0), "review case counter-clockwise",
              outcome_is("drawn"))

    # non-finite and denormal in every field
    specials = [("quiet NaN", QUIET_NAN), ("signaling NaN", SIGNALING_NAN), ("negative NaN", NEGATIVE_NAN),
                ("+inf", POSITIVE_INFINITY), ("-inf", NEGATIVE_INFINITY), ("denormal", SMALL_DENORMAL),
                ("negative denormal", LARGE_NEGATIVE_DENORMAL)]
    for vertex in range(3):
        for component, axis in enumerate("xyzw"):
            for name, value in specials:
                vertices = [list(v) for v in front_bits]
                vertices[vertex][component] = value
                finite = name.endswith("denormal")
                cases.add(base, model.make_triangle(vertices), f"{name} in v{vertex}.{axis}",
                          (lambda r: r.outcome != "killed") if finite else outcome_is("killed"))

    # zeros and w at or below zero
    signed_zero = [[NEGATIVE_ZERO, NEGATIVE_ZERO, NEGATIVE_ZERO, power(0)]] + front_bits[1:]
    cases.add(base, model.make_triangle(signed_zero), "v0 at -0, -0, -0", outcome_is("drawn"))
    cases.add(base, model.make_triangle([[0, 0, 0, power(0)]] + front_bits[1:]), "v0 at +0, +0, +0",
              outcome_is("drawn"))
    for vertex in range(3):
        for name, value in (("+0", 0), ("-0", NEGATIVE_ZERO), ("-denormal", 0x80000010)):
            vertices = [list(v) for v in front_bits]
            vertices[vertex][3] = value
            vertices[vertex][2] = 0
            cases.add(base, model.make_triangle(vertices), f"w {name} in v{vertex}",
                      lambda r: r.outcome == "rejected" or r.flags & model.FLAG_GUARD)
        vertices = [list(v) for v in front_bits]
        vertices[vertex] = [bits(0.1), bits(-0.2), bits(-0.5), bits(-1.0)]
        cases.add(base, model.make_triangle(vertices), f"w < 0 in v{vertex}",
                  lambda r: r.flags & model.FLAG_GUARD and r.outcome != "rejected")
    cases.add(base, model.make_triangle([[bits(0.1), bits(0.1), bits(-0.5), bits(-1.0)]] * 3),
              "w < 0 in every vertex", outcome_is("rejected"))

    # zero area from two vertices equal in x, y and w after the flush, whatever det gives
    p0, p1, p2 = front_bits
    # with w1 = 1.25, det is the rounding residue of p and is not zero
    result = cases.add(base, model.make_triangle([p0, p1, p1]), "zero area, v2 repeats v1, det a rounding residue",
                       outcome_is("zero_area"))
    assert exact_value(operation(result, "det")) != 0
    for label, vertices in (("v1 repeats v0", [p0, p0, p2]), ("v2 repeats v0", [p0, p1, p0]),
                            ("one point", [p1, p1, p1])):
        cases.add(base, model.make_triangle(vertices), f"zero area, {label}", outcome_is("zero_area"))

    def loose_vertex():
        w = rng.uniform(0.5, 4.0)
        return [bits(rng.uniform(-0.9, 0.9) * w), bits(rng.uniform(-0.9, 0.9) * w), bits(0.5 * w), bits(w)]

    # each pair repeated with only z changed and det left nonzero by rounding. v0 = v1 cancels det
    # exactly, because c2 is then zero and w1*c1 is -w0*c0.
    for j, k in model.EDGE_PAIRS:
        trials = 0
        while True:
            trials += 1
            assert trials < 10000, (j, k)
            vertices = [loose_vertex() for _ in range(3)]
            vertices[k] = list(vertices[j])
            vertices[k][2] = bits(0.25 * model.to_fraction(vertices[j][3]))
            triangle = model.make_triangle(vertices)
            result = model.evaluate(base, triangle)
            residue = operation(result, "det").bits & model.MAGNITUDE
            if result.outcome == "zero_area" and (residue or (j, k) == (0, 1)):
                assert exact_determinant(triangle) == 0
                label = f"zero area, v{k} repeats v{j} but for z, det {operation(result, 'det').bits:08x}"
                cases.add(base, triangle, label, outcome_is("zero_area"))
                break

    # pairs equal but for one ulp or the sign of x, y or w, which are not repeated
    for j, k in model.EDGE_PAIRS:
        for component, axis in ((0, "x"), (1, "y"), (3, "w")):
            vertices = [loose_vertex() for _ in range(3)]
            vertices[k] = list(vertices[j])
            vertices[k][component] += 1
            cases.add(base, model.make_triangle(vertices), f"v{k} is v{j} but for one ulp of {axis}",
                      lambda r: r.outcome == "drawn" and not r.flags & model.FLAG_ZERO_AREA)
    for (j, k), component, axis in ((model.EDGE_PAIRS[2], 0, "x"), (model.EDGE_PAIRS[0], 1, "y"),
                                    (model.EDGE_PAIRS[1], 3, "w")):
        vertices = [loose_vertex() for _ in range(3)]
        vertices[k] = list(vertices[j])
        vertices[k][component] ^= model.SIGN
        cases.add(base, model.make_triangle(vertices), f"v{k} is v{j} but for the sign of {axis}",
                  lambda r: r.outcome == "drawn" and not r.flags & model.FLAG_ZERO_AREA)

    # signed zeros and denormals that the flush makes equal
    for (j, k), component, axis, first, second in (
            (model.EDGE_PAIRS[2], 0, "x", 0, NEGATIVE_ZERO), (model.EDGE_PAIRS[0], 1, "y", NEGATIVE_ZERO, 0),
            (model.EDGE_PAIRS[1], 3, "w", 0, NEGATIVE_ZERO),
            (model.EDGE_PAIRS[0], 0, "x", SMALL_DENORMAL, NEGATIVE_ZERO),
            (model.EDGE_PAIRS[1], 1, "y", LARGE_NEGATIVE_DENORMAL, 0),
            (model.EDGE_PAIRS[2], 3, "w", 0x00400000, 0x80000001)):
        vertices = [loose_vertex() for _ in range(3)]
        vertices[j][component] = first
        vertices[k] = list(vertices[j])
        vertices[k][component] = second
        vertices[k][2] = bits(0.75 * model.to_fraction(vertices[j][3]))
        label = f"zero area, v{j}.{axis} = {first:08x}, v{k}.{axis} = {second:08x}"
        cases.add(base, model.make_triangle(vertices), label, outcome_is("zero_area"))

    # D is zero without a repeated vertex. Rounding in c0, c1, c2 or p leaves the winding uncertain and
    # the box is drawn, and where all four are exact V is D and the area is zero.
    result = cases.add(base, model.make_triangle([p0, p1, [bits(2 * model.to_fraction(x)) for x in p0]]),
                       "D zero, v2 = 2 * v0, c0 and c2 inexact", uncertain)
    assert exact_determinant(model.make_triangle([p0, p1, [bits(2 * model.to_fraction(x)) for x in p0]])) == 0
    assert exact_value(operation(result, "det")) == 0 and inexact_names(result) == ["c0", "c2"]
    collinear = [[-0.5, -0.25, 0.5, 1.0], [0.25, 0.125, 0.5, 1.0], [0.75, 0.375, 0.5, 1.0]]
    cases.add(base, float_triangle(collinear, 0), "D zero, collinear, exact",
              lambda r: r.outcome == "zero_area" and r.exact)
    homogeneous = [[0.25, 0.5, 0.5, 0.75], [0.5, -0.25, 0.5, 1.0], [0.75, 0.25, 1.0, 1.75]]
    result = cases.add(base, float_triangle(homogeneous, 0), "D zero, v2 = v0 + v1, det cancels exactly",
                       lambda r: r.outcome == "zero_area" and r.exact)
    assert exact_value(operation(result, "det")) == 0 and operation(result, "p").bits != 0
    through_centre = [[0xBF700000, 0xBF700000, half, one], [0x3F700000, 0x3F700000, half, one], [0, 0, half, one]]
    short = [[bits(-0.75), bits(0.375), half, one], [bits(0.25), bits(-0.625), half, one],
             [bits(-1.5), bits(0.75), one, power(1)]]
    eye_plane = [[half, 0, half, one], [0, half, half, one], [half, power(0, True), power(-1, True), power(0, True)]]
    for label, vertices in (("collinear through the centre", through_centre), ("v2 = 2 * v0", short),
                            ("guard, on a plane through the eye", eye_plane)):
        triangle = model.make_triangle(vertices)
        assert exact_determinant(triangle) == 0
        cases.add(base, triangle, f"D zero, {label}, exact: zero area",
                  lambda r: r.outcome == "zero_area" and r.exact and not model.repeated_vertex(
                      [[model.to_fraction(bits) for bits in vertex] for vertex in vertices]))
    # v2 = -2 * v1 puts two vertices on one eye ray, one behind the eye, and c2 rounds
    ray = [0.5, 0.3, 0.5, 1.0], [0.1, 0.7, 0.5, 0.9]
    triangle = float_triangle([ray[0], ray[1], [-2 * value for value in ray[1]]], 0)
    assert exact_determinant(triangle) == 0
    result = cases.add(base, triangle, "D zero, guard, v2 = -2 * v1 on one eye ray, c2 inexact: the scissor box",
                       lambda r: uncertain(r) and r.flags == model.FLAG_GUARD and r.mask == 0xF)
    assert inexact_names(result)

    # cull modes with both windings
    for mode in range(4):
        registers = replace(base, cull=mode)
        at(registers, front, f"cull mode {mode}, front",
           lambda r, mode=mode: r.certain and r.outcome == ("culled" if mode & 2 else "drawn"))
        at(registers, back, f"cull mode {mode}, back",
           lambda r, mode=mode: r.certain and r.outcome == ("culled" if mode & 1 else "drawn"))
        cases.add(registers, float_triangle(review, 0), f"cull mode {mode}, review case clockwise",
                  lambda r, mode=mode: r.certain and r.outcome == ("culled" if mode & 1 else "drawn"))

    # near-collinear triangles with e(det) exactly T + 3 or T + 2 and each term the largest. t_3 can only
    # tie t_2 while w2 is not zero, because p rounds w2*c2.
    def near_line():
        ws = [math.ldexp(rng.uniform(1, 2), rng.randint(-3, 3)) for _ in range(3)]
        ends = [(rng.uniform(-0.9, 0.9), rng.uniform(-0.9, 0.9)) for _ in range(2)]
        t = rng.uniform(0.1, 0.9)
        width = math.ldexp(rng.uniform(1, 2), -rng.randint(8, 40)) * rng.choice((1, -1))
        dx, dy = ends[1][0] - ends[0][0], ends[1][1] - ends[0][1]
        points = ends + [(ends[0][0] + t * dx - width * dy, ends[0][1] + t * dy + width * dx)]
        rng.shuffle(points)
        return float_triangle([[x * w, y * w, 0.5 * w, w] for (x, y), w in zip(points, ws)], 0)

    wanted = {(largest, margin, winding) for largest in range(4) for margin, winding in ((3, 1), (3, -1), (2, 0))}
    trials = 0
    while wanted:
        trials += 1
        assert trials < 200000, sorted(wanted)
        triangle = near_line()
        result = model.evaluate(base, triangle)
        if result.outcome != "drawn" or result.exact or winding_margin(result) not in (2, 3):
            continue
        largest = largest_terms(result)
        if largest == [2, 3]:
            largest = [3]
        winding = det_sign(result) if winding_margin(result) == 3 else 0
        key = (largest[0], winding_margin(result), winding)
        if len(largest) != 1 or key not in wanted:
            continue
        wanted.remove(key)
        if key[1] == 3:
            assert sign(exact_determinant(triangle)) == winding
        name = "t_3 tied with t_2" if key[0] == 3 else f"t_{key[0]}"
        label = f"e(det) = T + {key[1]}, {name} largest, " + (
            ("front" if winding > 0 else "back") if winding else "uncertain")
        cases.add(base, triangle, label, certain(winding) if winding else uncertain)

    # the bound decides only where c0, c1, c2 or p is inexact, and exact ones are certain at any margin
    def add_winding(registers, vertices, label, margin, largest=None, exact=False):
        result = cases.add(registers, model.make_triangle(vertices), label,
                           lambda r: r.outcome == "drawn" and r.exact == exact and r.certain == (margin >= 3 or exact)
                           and r.box_only != (margin >= 3 or exact))
        assert winding_margin(result) == margin, (label, winding_margin(result))
        if largest is not None:
            assert largest_terms(result) == [largest], (label, winding_terms(result))
        return result

    def rotate(vertices, steps):
        return vertices[-steps:] + vertices[:-steps] if steps else vertices

    # a zero w_i leaves t_i out, which with e(0) = -102 and c_i = 2^124 would make these uncertain. Each
    # exact triangle is certain anyway, and in its twin c_i rounds 2^124 - 1, so the bound decides.
    edge_far = [[power(-62, True), 0, 0, 0], [power(62), 0, power(-1), power(0)], [0, power(62), power(-1), power(0)]]
    edge_far_inexact = [edge_far[0], [power(62), power(0), half, one], [power(0), power(62), half, one]]
    for steps in range(3):
        for vertices, exact in ((rotate(edge_far, steps), True), (rotate(edge_far_inexact, steps), False)):
            label = f"w{steps} zero and c{steps} = 2^124, its term left out, " + (
                "exact" if exact else f"c{steps} inexact")
            result = add_winding(base, vertices, label, 23, exact=exact)
            assert model.exponent(operation(result, f"c{steps}").bits) == 124
            assert exact or inexact_names(result) == [f"c{steps}"]
            w, c, p, det = winding_inputs(result)
            assert model.exponent(det) < model.ZERO_EXPONENT + 124 - 23 + 3

    # a zero c_i counts as 2^-102, so w_i = 2^100 gives t_i = -25 and a det of 2^-23 or 2^-22 decides. These
    # are exact and so certain, and a product of 2^-60 in the next c makes it inexact for the bound.
    for steps in range(3):
        for margin, y in ((2, power(-23)), (3, power(-22))):
            for exact in (True, False):
                vertices = [[0, y, power(99), power(100)], [0, 0, half, one], [one, 0, half, one]]
                if not exact:
                    vertices[0][0] = power(-30)
                    vertices[2][1] = power(-30)
                vertices = rotate(vertices, steps)
                label = f"c{steps} zero, w{steps} = 2^100, e(det) = T + {margin}, " + (
                    "exact" if exact else f"c{(steps + 1) % 3} inexact")
                result = add_winding(base, vertices, label, margin, steps, exact)
                assert operation(result, f"c{steps}").bits == 0
                assert exact or inexact_names(result) == [f"c{(steps + 1) % 3}"]

    # a zero p makes t_3 = -126 the largest term, with w2 zero or with w2*c2 below 2^-126 (p is -0, and
    # inexact). With w2 zero the triangle is exact unless v1.y and v2.x put 2^-120 into c0.
    for w2, name in ((0, "w2 zero"), (power(-60), "w2 = 2^-60, p = -0")):
        for margin, y2 in ((3, power(-42)), (2, power(-43))):
            for exact in ((True, False) if w2 == 0 else (False,)):
                vertices = [[0, power(-41), power(-42), power(-40)], [power(-41), 0, power(-42), power(-40)],
                            [0, y2, 0, w2]]
                if w2 == 0 and not exact:
                    vertices[1][1] = power(-60)
                    vertices[2][0] = power(-60)
                label = f"{name}, t_3 largest, e(det) = T + {margin}" + (
                    ", exact" if exact else ", c0 inexact" if w2 == 0 else "")
                result = add_winding(base, vertices, label, margin, 3, exact)
                assert operation(result, "p").bits in (0, NEGATIVE_ZERO) and winding_terms(result)[3] == -126
                assert exact or inexact_names(result) == (["c0"] if w2 == 0 else ["p"])

    # det rounds to +0 or -0 from a V of 2^-130, with D not zero. p = w2*c2 is -2^-142, a denormal that
    # flushes, so p is not exact.
    det_zero = {}
    for y2, name in ((power(-49), "+0"), (power(-49, True), "-0")):
        vertices = [[0, power(-41), power(-42), power(-40)], [power(-41), 0, power(-42), power(-40)],
                    [0, y2, 0, power(-60)]]
        result = model.evaluate(base, model.make_triangle(vertices))
        assert operation(result, "det").bits == (0 if name == "+0" else NEGATIVE_ZERO)
        assert exact_value(operation(result, "det")) != 0 and exact_determinant(model.make_triangle(vertices)) != 0
        assert inexact_names(result) == ["p"] and operation(result, "p").flushed
        assert exact_value(operation(result, "p")) == -Fraction(2) ** -142
        det_zero[name] = vertices

    # uncertain in every cull mode, with det of either sign against the sign of D, and det of either zero.
    # Modes 1 and 2 deliver them and 3 culls them.
    opposed = {}
    trials = 0
    while len(opposed) < 2:
        trials += 1
        assert trials < 200000
        triangle = near_line()
        result = model.evaluate(base, triangle)
        if result.outcome == "drawn" and not result.certain and det_sign(result) \
                and det_sign(result) == -sign(exact_determinant(triangle)):
            opposed.setdefault(det_sign(result), triangle)
    for mode in range(4):
        registers = replace(base, cull=mode)
        expect = (lambda r: r.outcome == "culled" and not r.certain) if mode == 3 else uncertain
        for winding, triangle in sorted(opposed.items()):
            label = f"cull mode {mode}, uncertain, det {'+' if winding > 0 else '-'} against D"
            cases.add(registers, triangle, label, expect)
        for name, vertices in det_zero.items():
            label = f"cull mode {mode}, uncertain, det {name} from V = 2^-130"
            cases.add(registers, model.make_triangle(vertices), label, expect)

    # certain only because c0, c1, c2 and p are exact, with det of 2^-20 below 2^(T + 3) = 2^-19. v2 is
    # 2 * v0 but for y.
    for winding in (1, -1):
        vertices = [[one, 0, half, one], [0, one, half, one], [power(1), power(-20, winding > 0), one, power(1)]]
        for mode in (0, 1, 2):
            outcome = "culled" if mode & (1 if winding < 0 else 2) else "drawn"
            result = cases.add(replace(base, cull=mode), model.make_triangle(vertices),
                               f"cull mode {mode}, exact, det {'+' if winding > 0 else '-'}2^-20 below the bound",
                               certain(winding, outcome))
            assert result.exact and winding_margin(result) == 2

        # each of c0, c1, c2 and p alone inexact, so the bound decides and leaves the winding uncertain
        changes = {
            "c0": lambda v: v[1].__setitem__(0, power(-40)),
            "c1": lambda v: v[0].__setitem__(1, power(-50)),
            "c2": lambda v: (v[0].__setitem__(0, bits(1 + 2.0 ** -23)), v[1].__setitem__(1, bits(1 + 2.0 ** -23))),
            "p": lambda v: (v[1].__setitem__(1, bits(1 + 2.0 ** -23)), v[2].__setitem__(3, bits(2 + 2.0 ** -22))),
        }
        for name, change in changes.items():
            changed = [list(vertex) for vertex in vertices]
            change(changed)
            result = cases.add(base, model.make_triangle(changed),
                               f"exact but for {name}, det {'+' if winding > 0 else '-'} below the bound: uncertain",
                               uncertain)
            assert inexact_names(result) == [name] and winding_margin(result) < 3
            assert exact_value(operation(result, "det")) != 0 and det_sign(result) == winding

    # certain and exact while det flushes: V = w0*c0 = +-2^-130 gives det +0 or -0
    for winding in (1, -1):
        vertices = [[0, 0, 0, power(-70)], [power(-30, winding < 0), 0, half, one], [0, power(-30), half, one]]
        result = cases.add(base, model.make_triangle(vertices),
                           f"exact, det {'+0' if winding > 0 else '-0'} from V = {'' if winding > 0 else '-'}2^-130",
                           certain(winding))
        assert result.exact and operation(result, "det").flushed
        assert operation(result, "det").bits == (0 if winding > 0 else NEGATIVE_ZERO)

    # c_i is 2^-130, which a denormal holds exactly but the unit flushes, so c_i is neither exact nor kept.
    # The other terms cancel, so V is zero while D is w_i*2^-130, and the box is drawn rather than retired.
    for i, (j, k) in enumerate(model.EDGE_PAIRS):
        vertices = [None] * 3
        vertices[j] = [power(-65), 0, half, one]
        vertices[k] = [0, power(-65), half, one]
        vertices[i] = [one, power(0, True), half, one]
        result = cases.add(base, model.make_triangle(vertices), f"c{i} exactly 2^-130, a denormal: flushed, inexact",
                           uncertain)
        assert inexact_names(result) == [f"c{i}"] and flushed_names(result) == [f"c{i}"]
        assert exact_value(operation(result, f"c{i}")) == Fraction(2) ** -130
        assert exact_value(operation(result, "det")) == 0 and exact_determinant(model.make_triangle(vertices)) != 0

    # one flushed coefficient makes a certain triangle box-only. Each of the nine flushes in turn on the edge
    # of two vertices near the eye, whose coordinates differ by a quarter of 2^-63.
    s = Fraction(2) ** -63
    edges = {
        "a": ([4 * s, Fraction(3, 4) * s, s / 2, s], [4 * s, s, s / 2, s], [0, 2 ** 19, 2 ** 19, 2 ** 20]),
        "b": ([s, 4 * s, s / 2, s], [Fraction(3, 4) * s, 4 * s, s / 2, s], [2 ** 19, 0, 2 ** 19, 2 ** 20]),
        "c": ([s, Fraction(3, 4) * s, Fraction(1, 2), 1], [s, s, Fraction(1, 2), 1],
              [Fraction(-1, 2), Fraction(1, 4), Fraction(1, 2), 1]),
    }
    for i, (j, k) in enumerate(model.EDGE_PAIRS):
        for coefficient, (first, second, third) in edges.items():
            vertices = [None] * 3
            for index, vertex in ((j, first), (k, second), (i, third)):
                vertices[index] = [exact_bits(value) for value in vertex]
            result = cases.add(base, model.make_triangle(vertices),
                               f"{coefficient}{i} flushed, certain front: box only",
                               lambda r: r.outcome == "drawn" and r.certain and r.box_only and coefficients_zero(r)
                               and not r.back_facing)
            assert flushed_names(result) == [f"{coefficient}{i}"] and winding_margin(result) >= 3

    # a0 and b0 both flushed, and the mirror image in x, which is back-facing
    flush_example = [[0x49C00000, 0x49C00000, 0x49000000, 0x49800000],
                     [0x1F800000, 0x20000000, 0x1F800000, 0x20000000],
                     [0x20200000, 0x1F000000, 0x1F800000, 0x20000000]]
    for winding in (1, -1):
        vertices = [[vertex[0] ^ (model.SIGN if winding < 0 else 0)] + vertex[1:] for vertex in flush_example]
        result = cases.add(base, model.make_triangle(vertices),
                           f"a0 and b0 flushed, certain {'front' if winding > 0 else 'back'}: box only",
                           lambda r, winding=winding: r.outcome == "drawn" and r.certain and r.box_only
                           and coefficients_zero(r) and r.back_facing == (winding < 0))
        assert flushed_names(result) == ["a0", "b0"]
    cases.add(replace(base, cull=1), model.make_triangle(vertices), "a0 and b0 flushed, certain back, cull mode 1",
              lambda r: r.outcome == "culled" and r.box_only)

    # D zero exactly and a dilation that overflows, which a zero-area triangle does not use
    wide = [[value * 64 for value in vertex] for vertex in collinear]
    cases.add(replace(base, half_x=power(127), half_y=power(127)), float_triangle(wide, 0),
              "D zero exactly, a dilation overflows unused: zero area",
              lambda r: r.outcome == "zero_area" and r.exact and any(op.overflow for op in r.operations))

    # at half_pixel 2^-10, c2' overflows. A box-only triangle is still delivered, a certain one is killed
    fine_half = replace(base, half_x=power(-10), half_y=power(-10))
    box_overflow = [[0xDF800000, 0, 0x5E000000, 0x5E800000], [0x5E4CCCCA, 0xDF7FFFFC, 0x5ECCCCCA, 0x5F4CCCCA],
                    [0xBC4CCCCE, 0xBC7FFFFC, 0x3C066665, 0x3C866665]]
    result = cases.add(fine_half, model.make_triangle(box_overflow), "uncertain, c2' overflows unused: box drawn",
                       uncertain)
    assert [op.name for op in result.operations if op.overflow] == ["c2'"]
    largest_c2 = [[scaled(2 ** 24 - 1, 40), 0, half, one], [0, power(64), half, one], [0, 0, half, one]]
    result = cases.add(fine_half, model.make_triangle(largest_c2), "certain front, c2 the largest finite value, c2' "
                       "overflows: killed", outcome_is("overflow"))
    assert [op.name for op in result.operations if op.overflow] == ["c2'"]
    assert model.evaluate(replace(fine_half, half_x=0, half_y=0), model.make_triangle(largest_c2)).certain

    # half-pixel sizes at which a dilation of an uncertain triangle overflows for one sign of its edge
    # and not for the other. The dilations still run with the sign of det, but the triangle is box-only,
    # so neither overflow is used and both are drawn.
    found = {}
    trials = 0
    while len(found) < 2:
        trials += 1
        assert trials < 200000
        triangle = near_line()
        scaled_up = model.make_triangle([[bits(float(model.to_fraction(model.vertex_field(triangle, i, k))) *
                                               (2.0 ** 62 if k < 2 else 1.0)) for k in range(4)] for i in range(3)])
        result = model.evaluate(base, scaled_up)
        if result.outcome != "drawn" or result.certain or not det_sign(result) or det_sign(result) in found:
            continue
        fields = [operation(result, f"{name}{i}").bits for i in range(3) for name in "abc"]
        edge = max(range(3), key=lambda i: abs(model.to_fraction(fields[3 * i + 2])))
        span = abs(model.to_fraction(fields[3 * edge])) + abs(model.to_fraction(fields[3 * edge + 1]))
        size = bits(float(Fraction(2) ** 128 / span))
        registers = replace(base, half_x=size, half_y=size)

        def overflows(invert):
            flip = model.SIGN if invert else 0
            return any(model.fma2(fields[3 * i] & model.MAGNITUDE, size, fields[3 * i + 1] & model.MAGNITUDE, size,
                                  fields[3 * i + 2] ^ flip, False, True)[1] for i in range(3))

        inverted = det_sign(result) < 0
        if overflows(inverted) == overflows(not inverted):
            continue
        found[det_sign(result)] = True
        cases.add(registers, scaled_up, f"uncertain, det {'-' if inverted else '+'}, a dilation that overflows "
                  "only without the inversion, unused", uncertain)

    # scissor at its limits
    corner = replace(base, scissor_x=0, scissor_y=0)
    at(corner, [(-5.0, -5.0), (3.0, -5.0), (-5.0, 3.0)], "scissor at pixel 0, corner triangle",
       lambda r: r.outcome == "drawn" and r.box == (0, 0, 0, 0))
    at(corner, [(10.0, 10.0), (20.0, 10.0), (10.0, 20.0)], "scissor at pixel 0, triangle beside it",
       outcome_is("empty_box"))
    high = config(2048.0, 2048.0, 65000.0, 65000.0, 1 / 4096, 1 / 4096, (63000, 65535), (63000, 65535))
    at(high, [(65500.0, 65500.0), (65530.0, 65502.0), (65510.0, 65531.0)], "scissor to 65535, inside",
       outcome_is("drawn"))
    at(high, [(65520.0, 65520.0), (65600.0, 65525.0), (65530.0, 65700.0)], "scissor to 65535, clamped",
       lambda r: r.outcome == "drawn" and r.box[2:] == (65535, 65535))
    at(high, [(65540.0, 65000.0), (66000.0, 65010.0), (65600.0, 65400.0)], "beyond pixel 65535",
       outcome_is("empty_box"))
    at(high, [(64000.0, 64000.0), (67040.0, 64010.0), (64100.0, 67040.0)], "to the viewport edge at 67048",
       lambda r: r.outcome == "drawn" and r.box[2:] == (65535, 65535))
    full = config(2048.0, 2048.0, 0.0, 0.0, 1 / 4096, 1 / 4096, (0, 65535), (0, 65535))
    at(full, [(-100.0, -100.0), (-50.0, -100.0), (-100.0, -50.0)], "negative pixels only", outcome_is("empty_box"))
    at(full, [(-50.0, -50.0), (50.0, -50.0), (-50.0, 50.0)], "clamped at pixel 0",
       lambda r: r.outcome == "drawn" and r.box[:2] == (0, 0))
    at(full, [(1.5, 1.5), (2.5, 1.5), (1.5, 2.5)], "widening stops at pixel 0",
       lambda r: r.outcome == "drawn" and r.box[:2] == (0, 0))

    # empty scissor
    empty_x = replace(base, scissor_x=100 | (99 << 16))
    empty_y = replace(base, scissor_y=200 | (199 << 16))
    for name, registers in (("x", empty_x), ("y", empty_y)):
        at(registers, front, f"empty scissor in {name}", outcome_is("empty_box"))
        vertices = [list(v) for v in front_bits]
        vertices[1] = [bits(0.1), bits(-0.2), bits(-0.5), bits(-1.0)]
        cases.add(registers, model.make_triangle(vertices), f"empty scissor in {name}, guard",
                  outcome_is("empty_box"))

    # largest viewport
    at(big, [(0.0, 0.0), (4096.0, 0.0), (0.0, 4096.0)], "4096 viewport, corners on the planes",
       lambda r: r.outcome == "drawn" and r.box == (0, 0, 4095, 4095))
    cases.add(big, float_triangle([[-1.0, -1.0, 0.0, 1.0], [1.0, -1.0, 1.0, 1.0], [1.0, 1.0, 0.5, 1.0]], 0),
              "4096 viewport, x = +-w, z = 0 and w", outcome_is("drawn"))
    cases.add(big, float_triangle([[-2.0, -2.0, 0.0, 2.0], [3.0, -3.0, 3.0, 3.0], [0.5, 0.5, 0.0, 0.5]], 0),
              "4096 viewport, vertices on the planes at several w", outcome_is("drawn"))
    # the top thirteen fraction bits of w all set give R = 2047
    for w in (0x3FFFFC00, 0x3FFFFFFF, 0x457FFE01):
        scale = model.to_fraction(w)
        corners = [[-0.95, -0.9, 0.5], [0.97, -0.96, 0.5], [0.93, 0.99, 0.5]]
        vertices = [[bits(float(value * scale)) for value in corner] + [w] for corner in corners]
        cases.add(big, model.make_triangle(vertices), f"4096 viewport, w {w:08x} with R = 2047", outcome_is("drawn"))

    # interleave sizes and port patterns
    patterns = [0xE4, 0x1B, 0x00, 0x55, 0xAA, 0xFF, 0x4E, 0xB1]
    for size in range(8):
        registers = replace(big, interleave=size | (patterns[size] << 8))
        tile = 1 << (size + 3)
        for tx, ty in ((1, 1), (2, 1), (1, 2), (2, 2)):
            cx, cy = (tx + 0.5) * tile, (ty + 0.5) * tile
            at(registers, [(cx - 0.6, cy - 0.6), (cx + 0.6, cy - 0.6), (cx, cy + 0.6)],
               f"interleave {size}, inside tile ({tx}, {ty})",
               lambda r: r.outcome == "drawn" and bin(r.mask).count("1") == 1)
        edge_x, edge_y = 2 * tile, 2 * tile
        at(registers, [(edge_x - 1.0, cy - 0.6), (edge_x + 1.0, cy - 0.6), (edge_x, cy + 0.6)],
           f"interleave {size}, across x", outcome_is("drawn"))
        at(registers, [(cx - 0.6, edge_y - 1.0), (cx + 0.6, edge_y - 1.0), (cx, edge_y + 1.0)],
           f"interleave {size}, across y", outcome_is("drawn"))
        at(registers, [(edge_x - 1.0, edge_y - 1.0), (edge_x + 1.0, edge_y - 1.0), (edge_x, edge_y + 1.0)],
           f"interleave {size}, across a corner", outcome_is("drawn"))
        at(registers, [(tile - 3.0, tile - 3.0), (3 * tile, tile), (tile, 3 * tile)],
           f"interleave {size}, over three tiles", outcome_is("drawn"))

    # coefficients that overflow
    def big_vertices(label, vertices, registers=base, expect=outcome_is("overflow"), names=None):
        result = cases.add(registers, model.make_triangle(vertices), label, expect)
        if names is not None:
            overflowed = {op.name for op in result.operations if op.overflow}
            assert set(names) <= overflowed, (label, overflowed)
        return result

    big_vertices("a0 overflows", [front_bits[0], [0, power(70), half, one], [0, 0, half, power(60)]],
                 names={"a0"})
    big_vertices("b1 overflows", [[power(70), 0, half, one], front_bits[1], [0, 0, half, power(60)]])
    big_vertices("c2 overflows", [[power(64), 0, half, one], [0, power(64), half, one], [0, 0, half, one]],
                 names={"c2"})

    # p at 2^128, and det = p: (2^25 - 1) * 2^103 ties to 2^128, (2^24 - 1) * 2^104 is the largest finite value
    tie_high = [[scaled(1801, 45), 0, 0, one], [0, power(45), 0, one], [0, 0, 0, scaled(18631, 13)]]
    result = big_vertices("p ties at 2^128", tie_high, names={"p"})
    assert is_tie(exact_value(operation(result, "p")))
    largest = [[scaled(4095, 46), 0, 0, one], [0, power(45), 0, one], [0, 0, 0, scaled(4097, 13)]]
    result = big_vertices("p and det are the largest finite value", largest, replace(base, half_x=0, half_y=0),
                          lambda r: r.outcome == "drawn" and r.record >> 288 & 0xFFFFFFFF == MAX_FINITE)
    assert exact_value(operation(result, "p")) == (2 ** 24 - 1) * Fraction(2) ** 104
    det_only = [[power(64), power(52), half, power(40)], [power(52), power(64), half, one],
                [scaled(-1, 0), 0, half, one]]
    result = big_vertices("det alone overflows", det_only, replace(base, half_x=0, half_y=0), names={"det"})
    assert [op.name for op in result.operations if op.overflow] == ["det"]
    result = big_vertices("c2 is the largest finite value",
                          [[power(64), power(52), half, one], [power(52), power(64), half, one], [0, 0, half, one]],
                          replace(base, half_x=0, half_y=0),
                          lambda r: r.outcome == "drawn" and r.record >> 64 + 192 & 0xFFFFFFFF == MAX_FINITE)
    result = big_vertices("c2 ties at 2^128",
                          [[power(64), power(52), half, one], [power(51), power(64), half, one], [0, 0, half, one]],
                          names={"c2"})
    assert is_tie(exact_value(operation(result, "c2")))

    # p at 2^-126, and det = p: (2^25 - 1) * 2^-151 ties to 2^-126, (2^24 - 1) * 2^-150 is below it
    tie_low = [[scaled(1801, -68), 0, 0, one], [0, power(-68), 0, one], [0, 0, 0, scaled(18631, -15)]]
    result = cases.add(base, model.make_triangle(tie_low), "p ties at 2^-126",
                       lambda r: r.outcome == "drawn" and r.record >> 288 & 0xFFFFFFFF == 0x00800000)
    assert is_tie(exact_value(operation(result, "p")))
    below = [[scaled(4095, -69), 0, 0, one], [0, power(-68), 0, one], [0, 0, 0, scaled(4097, -13)]]
    cases.add(base, model.make_triangle(below), "p just below 2^-126, det +0 and uncertain", uncertain)
    below[0][0] |= 0x80000000
    result = cases.add(base, model.make_triangle(below), "p just above -2^-126 gives -0, det +0 and uncertain",
                       uncertain)
    assert operation(result, "p").bits == NEGATIVE_ZERO and operation(result, "det").bits == 0
    above = [[scaled(4097, -69), 0, 0, one], [0, power(-68), 0, one], [0, 0, 0, scaled(4097, -13)]]
    cases.add(base, model.make_triangle(above), "p just above 2^-126, a tie to even",
              lambda r: r.outcome == "drawn" and r.record >> 288 & 0xFFFFFFFF == 0x00801000)

    # dilation at its limits
    h = Fraction(1, 2048)
    fine = config(1024.0, 1024.0, 1024.0, 1024.0, 1 / 2048, 1 / 2048, (0, 2047), (0, 2047))
    found = 0
    for sx in (1, -1):
        for sy in (1, -1):
            for side in (1, -1):
                q = (sx * h, sy * h)
                d = (Fraction(1, 4), Fraction(1, 8))
                v1 = (q[0] + d[0], q[1] + d[1])
                v2 = (q[0] - d[0], q[1] - d[1])
                v0 = (q[0] - side * Fraction(1, 4), q[1] + side * Fraction(1, 2))
                triangle = float_triangle([[float(v0[0]), float(v0[1]), 0.5, 1.0],
                                           [float(v1[0]), float(v1[1]), 0.5, 1.0],
                                           [float(v2[0]), float(v2[1]), 0.5, 1.0]], 0)
                result = model.evaluate(fine, triangle)
                if operation(result, "c0'").bits == 0 and result.outcome == "drawn":
                    cases.add(fine, triangle, f"dilated c0 cancels to +0 ({sx}, {sy}, {side})",
                              outcome_is("drawn"))
                    found += 1
    assert found >= 2, found
    tiny = replace(base, half_x=power(-126), half_y=power(-126))
    small_edge = [[bits(0.5), bits(-0.5), half, one], [power(-4), power(-4), half, one],
                  [power(-3, True), power(-3, True), half, one]]
    result = cases.add(tiny, model.make_triangle(small_edge), "dilated c0 rounds up to 2^-126",
                       lambda r: r.outcome == "drawn" and operation(r, "c0'").bits in (0x00800000, 0x80000000))
    shrink = replace(base, half_x=power(-126, True), half_y=0)
    cases.add(shrink, model.make_triangle(small_edge), "dilated c0 negative below 2^-126",
              lambda r: r.outcome == "drawn" and operation(r, "c0'").bits in (0x00800000, 0x80000000))
    assert {operation(model.evaluate(registers, model.make_triangle(small_edge)), "c0'").bits
            for registers in (tiny, shrink)} == {0x00800000, 0x80000000}
    huge = replace(base, half_x=power(100), half_y=power(100))
    steep = [[scaled(2 ** 26 - 4, 0), scaled(-(2 ** 26) + 12, 0), half, one], [0, 0, half, one],
             [scaled(2 ** 27 - 16, 0), scaled(-(2 ** 27), 0), half, one]]
    for label, vertices in (("dilated c0 is the largest finite value", steep),
                            ("dilated c0 overflows", [steep[0], steep[1],
                                                      [scaled(2 ** 27 - 8, 0), steep[2][1], half, one]])):
        result = model.evaluate(huge, model.make_triangle(vertices))
        if result.back_facing:
            vertices = [vertices[0], vertices[2], vertices[1]]
        edge = "c1'" if result.back_facing else "c0'"
        if label.endswith("overflows"):
            big_vertices(label, vertices, huge, names={edge})
        else:
            result = cases.add(huge, model.make_triangle(vertices), label,
                               lambda r: r.outcome == "drawn" and MAX_FINITE in
                               [op.bits for op in r.operations if op.name.endswith("'")])
    negative_huge = replace(base, half_x=power(100, True), half_y=power(100, True))
    result = cases.add(negative_huge, model.make_triangle(steep), "dilated c0 at or below -2^128",
                       lambda r: r.outcome == "drawn" and 0xFF7FFFFF in
                       [op.bits for op in r.operations if op.name.endswith("'")])
    cases.add(replace(base, half_x=POSITIVE_INFINITY), model.make_triangle(front_bits),
              "half_pixel_x is +inf", outcome_is("overflow"))
    cases.add(replace(base, half_y=QUIET_NAN), model.make_triangle(front_bits),
              "half_pixel_y is NaN", outcome_is("overflow"))
    cases.add(replace(base, half_x=SMALL_DENORMAL, half_y=LARGE_NEGATIVE_DENORMAL), model.make_triangle(front_bits),
              "half pixel registers denormal", outcome_is("drawn"))
    cases.add(replace(base, scale_x=SMALL_DENORMAL, offset_y=LARGE_NEGATIVE_DENORMAL),
              model.make_triangle(front_bits), "viewport scale and offset denormal", outcome_is("drawn"))

    # ties in nearest rounding, found by search over short coordinates
    wanted = {"a": 2, "b": 2, "c": 2, "p": 2, "det": 2}
    trials = 0
    while any(wanted.values()):
        trials += 1
        assert trials < 200000, wanted
        vertices = []
        for _ in range(3):
            w = rng.choice([1, 2, 3, 5, 7, 1.5, 0.75, 1.25])
            vertices.append([rng.randint(-2 ** 12, 2 ** 12) / 2 ** 12 * w * rng.choice([1, 1 + 2 ** -12]),
                             rng.randint(-2 ** 12, 2 ** 12) / 2 ** 12 * w * rng.choice([1, 1 - 2 ** -11]),
                             0.5 * w, w * rng.choice([1, 1 + 2 ** -13, 1 - 2 ** -14])])
        triangle = float_triangle(vertices, 0)
        result = model.evaluate(base, triangle)
        if result.outcome != "drawn":
            continue
        for op in result.operations:
            kind = op.name.rstrip("012")
            if kind in wanted and wanted[kind] and not op.round_up and is_tie(exact_value(op)):
                wanted[kind] -= 1
                cases.add(base, triangle, f"tie in {op.name}", outcome_is("drawn"))
                break

    # partial cancellation in det
    found = 0
    trials = 0
    while found < 3:
        trials += 1
        assert trials < 200000
        k = rng.randint(4, 20)
        vertices = [[rng.randint(-2 ** k, 2 ** k), rng.randint(-2 ** k, 2 ** k), 0, 2 ** k] for _ in range(2)]
        t = rng.choice([Fraction(1, 2), Fraction(1, 3), Fraction(3, 4)])
        third = [vertices[0][i] * t + vertices[1][i] * (1 - t) for i in range(4)]
        third[0] += rng.choice([1, -1, 2])
        vertices.append(third)
        triangle = float_triangle([[float(v) for v in vertex] for vertex in vertices], 0)
        result = model.evaluate(base, triangle)
        if result.outcome != "drawn":
            continue
        det = operation(result, "det")
        largest_term = max(abs(model.to_fraction(det.inputs[0]) * model.to_fraction(det.inputs[1])),
                           abs(model.to_fraction(det.inputs[4])))
        if abs(exact_value(det)) * 2 ** 20 < largest_term:
            cases.add(base, triangle, "det cancels to a small value", outcome_is("drawn"))
            found += 1

    # vertices far outside
    for label, value, component in (("x = 1e6 w", 1e6, 0), ("x = -1e30 w", -1e30, 0), ("y = 3e38", 3e38, 1),
                                    ("x = 5 w", 5.0, 0), ("y = -4.5 w", -4.5, 1)):
        vertices = [list(v) for v in front_bits]
        vertices[0][component] = bits(value)
        cases.add(base, model.make_triangle(vertices), f"far outside, {label}",
                  lambda r: r.outcome in ("drawn", "overflow"))

    # outcome precedence
    outside = [[bits(2.0), bits(0.1), half, one], [bits(3.0), bits(-0.4), half, one],
               [bits(5.0), bits(0.3), half, one]]
    cases.add(base, model.make_triangle(outside), "rejected, x > w everywhere", outcome_is("rejected"))
    poisoned = [list(v) for v in outside]
    poisoned[2][2] = QUIET_NAN
    cases.add(base, model.make_triangle(poisoned), "killed before rejected", outcome_is("killed"))
    cases.add(base, model.make_triangle([[power(65), 0, half, power(64)], [power(66), 0, half, power(64)],
                                         [power(65), power(63), half, power(64)]]),
              "rejected before overflow", lambda r: r.outcome == "rejected" and r.flags & model.FLAG_OVERFLOW)
    cases.add(replace(base, cull=3), model.make_triangle([[power(64), 0, half, one], [0, power(64), half, one],
                                                          [0, 0, half, one]]),
              "overflow before cull", outcome_is("overflow"))
    for label, vertices in (("z < 0 everywhere", [[0, 0, bits(-0.5), one], [half, 0, bits(-0.1), one],
                                                  [0, half, bits(-0.2), one]]),
                            ("z > w everywhere", [[0, 0, bits(1.5), one], [half, 0, bits(1.1), one],
                                                  [0, half, bits(2.0), one]]),
                            ("y < -w everywhere", [[0, bits(-2.0), half, one], [half, bits(-1.5), half, one],
                                                   [0, bits(-3.0), half, one]]),
                            ("y > w everywhere", [[0, bits(2.0), half, one], [half, bits(1.5), half, one],
                                                  [0, bits(3.0), half, one]]),
                            ("x < -w everywhere", [[bits(-2.0), 0, half, one], [bits(-1.5), half, half, one],
                                                   [bits(-3.0), 0, half, one]])):
        cases.add(base, model.make_triangle(vertices), f"rejected, {label}", outcome_is("rejected"))
    cases.add(base, model.make_triangle([[0, 0, 0, one], [half, 0, one, one], [0, half, half, one]]),
              "z on both planes", outcome_is("drawn"))
    for vertex in range(3):
        for plane, on, beyond in (("far", 1.0, 1.5), ("near", 0.0, -0.5)):
            vertices = [list(v) for v in front_vertices]
            for i in range(3):
                vertices[i][2] = vertices[i][3] * (on if i == vertex else beyond)
            cases.add(base, float_triangle(vertices, 0), f"v{vertex} on the {plane} plane, the others beyond it",
                      outcome_is("drawn"))

    # det cancels down to a term that the window moved up, so its exponent takes the lower shift
    def placement(op):
        ea, eb, ec, ed, ee = (model.exponent_field(model.flush(x)) for x in op.inputs)
        zero_ab = ea == 0 or eb == 0
        zero_cd = ec == 0 or ed == 0
        if zero_ab and zero_cd:
            return 0, 24
        larger = ec + ed if zero_ab or (not zero_cd and ea + eb < ec + ed) else ea + eb
        delta = 0 if zero_ab or zero_cd else abs(ea + eb - ec - ed)
        return delta, ee + 150 - larger

    # v0 and v1 share x and w, so w0*c0 + w1*c1 is zero and det is p, far under both products
    def products_cancel(distance, scale):
        found = 0
        trials = 0
        while found < 3:
            trials += 1
            assert trials < 10000, distance
            w = rng.uniform(1, 2) * scale
            x = rng.uniform(0.2, 0.8) * w
            w2 = rng.uniform(1, 2) * scale
            y1 = math.ldexp(rng.uniform(1, 2) * w, distance - 23 + rng.randint(-2, 2))
            triangle = float_triangle([[x, 0.0, 0.5 * w, w], [x, y1, 0.5 * w, w],
                                       [0.0, rng.uniform(0.3, 0.9) * w2, 0.5 * w2, w2]], 0)
            result = model.evaluate(base, triangle)
            det = operation(result, "det")
            if result.outcome == "drawn" and placement(det) == (0, distance):
                assert exact_value(det) == model.to_fraction(det.inputs[4])
                cases.add(base, triangle, f"det is p alone, {-distance} columns under the products", outcome_is("drawn"))
                found += 1

    for distance in (-53, -54, -55, -60, -75):
        products_cancel(distance, 1.0)

    # v0 and v2 share y and w and v0 has x = 0, so w0*c0 + p is zero and det is w1*c1, far under w0*c0;
    # short significands keep w0*c0 exact
    for delta in (74, 80, 95):
        found = 0
        trials = 0
        while found < 3:
            trials += 1
            assert trials < 10000, delta
            w0 = rng.randrange(512, 1024) / 512
            y0 = rng.randrange(38, 115) / 128
            x1 = rng.randrange(26, 102) / 128
            w1 = rng.uniform(1, 2)
            x2 = math.ldexp(rng.uniform(1, 2) * w0, rng.randint(-2, 2) - delta)
            triangle = float_triangle([[0.0, y0, 0.5 * w0, w0], [x1, 0.0, 0.5 * w1, w1], [x2, y0, 0.5 * w0, w0]], 0)
            result = model.evaluate(base, triangle)
            det = operation(result, "det")
            if result.outcome == "drawn" and placement(det)[0] == delta:
                w0_c0, p = (model.to_fraction(det.inputs[0]) * model.to_fraction(det.inputs[1]),
                            model.to_fraction(det.inputs[4]))
                assert w0_c0 + p == 0
                cases.add(base, triangle, f"det is w1*c1 alone, {delta} columns under w0*c0", outcome_is("drawn"))
                found += 1

    # p more than 96 columns under the products, which only the clamp keeps in the window; large
    # coordinates keep p normal
    for distance in (-100, -120):
        products_cancel(distance, 2.0 ** 24)

    return cases.grouped()


# burst

def burst_set(rng):
    cases = CaseSet("burst")
    registers = config(960.0, 540.0, 960.0, 540.0, 1 / 1920, 1 / 1080, (0, 1919), (0, 1079),
                       size=2, ports=0xE4, cull=1)
    for index in range(64):
        tx = 2 * rng.randrange(30)
        ty = 2 * rng.randrange(16) + 1
        left, top = tx * 32 + 4, ty * 32 + 4
        points = [(left + rng.uniform(0, 23), top + rng.uniform(0, 23)) for _ in range(3)]
        while abs(signed_area(points)) < 4:
            points = [(left + rng.uniform(0, 23), top + rng.uniform(0, 23)) for _ in range(3)]
        if signed_area(points) < 0:
            points[1], points[2] = points[2], points[1]
        cases.add(registers, screen_triangle(registers, points, 0), f"tile ({tx}, {ty})",
                  lambda r: r.outcome == "drawn" and r.mask == 0x4)
    return cases


# sliver

SLIVER_CONFIG = [0x43FA0000, 0x43FA0000, 0x43FA0000, 0x43FA0000, 0x3A83126F, 0x3A83126F, 0x03E70000, 0x03E70000,
                 0x0000E402, 0]
SLIVER = [[0x416F3F42, 0xC1B37F98, 0x42066ABF, 0x41FAB269], [0x4117D026, 0xC15F247C, 0xBFC10C4B, 0x419A4B70],
          [0x40DADF89, 0xC124366D, 0x4030A637, 0x41655913]]


def screen_corners(registers, triangle):
    scale = [model.to_fraction(registers[index]) for index in (model.SCALE_X, model.SCALE_Y)]
    offset = [model.to_fraction(registers[index]) for index in (model.OFFSET_X, model.OFFSET_Y)]
    corners = []
    for i in range(3):
        x, y, w = (model.to_fraction(model.vertex_field(triangle, i, k)) for k in (0, 1, 3))
        assert w > 0
        corners.append((x / w * scale[0] + offset[0], y / w * scale[1] + offset[1]))
    return corners


def square_touches(px, py, corners):
    # the separating axes are the square's two and the normal of every edge, zero for a degenerate edge
    square = [(px, py), (px + 1, py), (px, py + 1), (px + 1, py + 1)]
    axes = [(1, 0), (0, 1)]
    for i in range(3):
        (x0, y0), (x1, y1) = corners[i], corners[(i + 1) % 3]
        axes.append((y1 - y0, x0 - x1))
    for ax, ay in axes:
        first = [ax * x + ay * y for x, y in square]
        second = [ax * x + ay * y for x, y in corners]
        if max(first) < min(second) or max(second) < min(first):
            return False
    return True


def touched_pixels(registers, triangle):
    corners = screen_corners(registers, triangle)
    xs = [x for x, _ in corners]
    ys = [y for _, y in corners]
    return [(px, py) for px in range(math.floor(min(xs)) - 1, math.floor(max(xs)) + 1)
            for py in range(math.floor(min(ys)) - 1, math.floor(max(ys)) + 1) if square_touches(px, py, corners)]


def centre_edge_values(registers, record, pixels):
    """E_i' at each pixel centre, exact and in double precision in the testbench's order of operations"""
    fields = model.unpack_record(record)
    edges = [[model.to_fraction(fields[name][i]) for name in ("a", "b", "c")] for i in range(3)]
    scale = [model.to_fraction(registers[index]) for index in (model.SCALE_X, model.SCALE_Y)]
    offset = [model.to_fraction(registers[index]) for index in (model.OFFSET_X, model.OFFSET_Y)]
    for px, py in pixels:
        x = (px + Fraction(1, 2) - offset[0]) / scale[0]
        y = (py + Fraction(1, 2) - offset[1]) / scale[1]
        x_double = (px + 0.5 - float(offset[0])) / float(scale[0])
        y_double = (py + 0.5 - float(offset[1])) / float(scale[1])
        for i, (a, b, c) in enumerate(edges):
            yield px, py, i, a * x + b * y + c, float(a) * x_double + float(b) * y_double + float(c)


def ray_sliver(rng, registers, pair, width):
    # two vertices on the eye ray through one screen point and the third some pixels away. A nonzero
    # width moves the second vertex off the ray, across the sliver.
    point = (rng.uniform(40.0, 960.0), rng.uniform(40.0, 960.0))
    angle = rng.uniform(0, 2 * math.pi)
    length = rng.uniform(3.0, 20.0)
    points = [(point[0] + length * math.cos(angle), point[1] + length * math.sin(angle))] * 3
    points[pair[0]] = point
    points[pair[1]] = (point[0] - width * math.sin(angle), point[1] + width * math.cos(angle))
    ws = [rng.uniform(5.0, 40.0) for _ in range(3)]
    zs = [rng.uniform(-0.1, 1.0) for _ in range(3)]
    return screen_triangle(registers, points, 0, ws, zs), f"({point[0]:.1f}, {point[1]:.1f})"


def sliver_set(rng):
    cases = CaseSet("sliver")
    registers = model.make_config(SLIVER_CONFIG)
    given = model.make_triangle(SLIVER)
    result = model.evaluate(registers, given)
    assert exact_determinant(given) > 0 and operation(result, "det").bits == 0xB5B10DF0
    assert uncertain(result) and result.mask == 0x2
    corner = screen_corners(registers, given)[0]
    slivers = [(given, f"v0 and v2 on one eye ray at ({float(corner[0]):.1f}, {float(corner[1]):.1f}), D > 0, "
                       "det b5b10df0", 0)]

    # on the ray, both windings with det against D for each pair, and det along D
    wanted = [(pair, winding, -winding) for pair in ((0, 2), (0, 1), (1, 2)) for winding in (1, -1)]
    wanted += [((1, 2), 1, 1), ((0, 1), -1, -1)]
    for pair, winding, det_winding in wanted:
        trials = 0
        while True:
            trials += 1
            assert trials < 10000, (pair, winding, det_winding)
            triangle, point = ray_sliver(rng, registers, pair, 0.0)
            result = model.evaluate(registers, triangle)
            if uncertain(result) and sign(exact_determinant(triangle)) == winding and det_sign(result) == det_winding:
                break
        label = (f"v{pair[0]} and v{pair[1]} on one eye ray at {point}, D {'>' if winding > 0 else '<'} 0, "
                 f"det {'>' if det_winding > 0 else '<'} 0")
        slivers.append((triangle, label, 0))

    # a fraction of a pixel off the ray, wide enough for a certain winding
    for pair in ((0, 2), (1, 0)):
        for winding in (1, -1):
            trials = 0
            while True:
                trials += 1
                assert trials < 10000, (pair, winding)
                width = rng.uniform(0.02, 0.5) * rng.choice((1, -1))
                triangle, point = ray_sliver(rng, registers, pair, width)
                result = model.evaluate(registers, triangle)
                if result.outcome == "drawn" and result.certain and sign(exact_determinant(triangle)) == winding:
                    break
            label = (f"v{pair[1]} {abs(width):.3f} pixel off the eye ray of v{pair[0]} at {point}, certain "
                     f"{'front' if winding > 0 else 'back'}")
            slivers.append((triangle, label, winding))

    # an uncertain winding is delivered under either mode, a certain back face culled under mode 1
    for cull in (0, 1):
        for triangle, label, winding in slivers:
            outcome = "culled" if cull and winding < 0 else "drawn"
            cases.add(replace(registers, cull=cull), triangle, label,
                      lambda r, winding=winding, outcome=outcome: r.outcome == outcome and (
                          r.certain and r.back_facing == (winding < 0) if winding else uncertain(r)))
    return cases


def write_pixels(cases, directory, command):
    lines = []
    for index, (triangle, selection) in enumerate(zip(cases.triangles, cases.selections)):
        registers = cases.configs[selection]
        result = model.evaluate(registers, triangle)
        pixels = touched_pixels(registers, triangle)
        assert pixels and all(0 <= px < 1 << 16 and 0 <= py < 1 << 16 for px, py in pixels), index
        if result.mask:
            for px, py, edge, exact, double in centre_edge_values(registers, result.record, pixels):
                assert exact >= 0 and double >= 0, (index, px, py, edge, float(exact), double)
        lines += [f"{index:04x}{px:04x}{py:04x}\n" for px, py in pixels]
    with open(directory / f"{cases.name}.pixels.hex", "w") as out:
        out.write(header(command))
        out.writelines(lines)
    return len(lines)


# ring

SEND = 0
WAIT_COMMIT = 1


def ring_actions(rng):
    actions = []

    def send(write, address, data=0):
        actions.append((SEND, write, address, data))

    def wait():
        actions.append((WAIT_COMMIT, 0, 0, 0))

    status = 0xE1
    commit = 0xE0
    send(0, status)
    workload = [bits(960.0), bits(540.0), bits(960.0), bits(540.0), bits(1 / 1920), bits(1 / 1080),
                1919 << 16, 1079 << 16, 0xE402, 1]
    for register, value in enumerate(workload):
        send(1, 0xF0 | register, value)
    send(1, 0x50, bits(123.5))
    send(1, 0xB9, 0xFFFFFFFF)
    send(1, 0x38, 0xFFFFFFFF)
    send(1, 0x7A, 0x12345678)
    send(1, 0xC0, 0xDEADBEEF)
    send(1, 0xD5, 0xDEADBEEF)
    send(1, 0xE5, 0xDEADBEEF)
    for tile in range(model.NUM_TILES):
        for register in range(16):
            send(0, tile << 4 | register)
    for address in (0xC0, 0xC9, 0xD0, 0xDF, 0xE0, 0xE2, 0xEF, 0xF0, 0xF6, 0xF9, 0xFF, status):
        send(0, address)

    # commit, then requests that meet it
    send(1, commit, 0)
    send(1, 0xF0, bits(1.0))
    send(0, status)
    send(1, commit, 0)
    send(1, status, 0x2)
    send(0, status)
    send(1, 0x31, bits(2.0))
    send(0, status)
    send(0, 0xF0)
    wait()
    send(0, status)
    send(1, status, 0x2)
    send(0, status)
    for tile in (0, 3, model.NUM_TILES - 1):
        for register in range(10):
            send(0, tile << 4 | register)

    # second commit with per-tile values
    for tile in range(model.NUM_TILES):
        send(1, tile << 4 | 9, tile & 3)
        send(1, tile << 4 | 6, rng.getrandbits(32))
    send(1, commit, 0xFFFFFFFF)
    send(0, status)
    wait()
    send(0, status)
    for tile in range(model.NUM_TILES):
        send(0, tile << 4 | 6)
        send(0, tile << 4 | 9)
    return actions


def ring_expected(actions):
    ring = model.Ring()
    expected = []
    for action, write, address, data in actions:
        if action == WAIT_COMMIT:
            ring.commit_end()
            expected.append(None)
            continue
        packet = ring.packet(write, address, data)
        assert packet.data is not None, f"read of an unwritten register {address:02x}"
        expected.append(packet)
    return expected


# output

def header(command):
    return f"// generated by {command}\n"


def write_case_set(cases, directory, command):
    results = model.run_block(cases.configs, cases.triangles, cases.selections)
    name = cases.name
    with open(directory / f"{name}.config.hex", "w") as out:
        out.write(header(command))
        for registers in cases.configs:
            out.write(f"{model.config_word(registers):080x}\n")
    with open(directory / f"{name}.tri.hex", "w") as out:
        out.write(header(command))
        for triangle in cases.triangles:
            out.write(f"{triangle:0100x}\n")
    with open(directory / f"{name}.exp.hex", "w") as out:
        out.write(header(command))
        for result in results:
            out.write(f"{(result.mask << 408) | result.record:0103x}\n")
    with open(directory / f"{name}.cfgsel.hex", "w") as out:
        out.write(header(command))
        for selection in cases.selections:
            out.write(f"{selection:02x}\n")
    with open(directory / f"{name}.count.hex", "w") as out:
        out.write(header(command))
        out.write(f"{len(cases.triangles):08x}\n{len(cases.configs):08x}\n")
    with open(directory / f"{name}.labels.txt", "w") as out:
        out.write(f"# generated by {command}\n")
        out.write("# index configuration outcome mask label\n")
        for index, (selection, result, label) in enumerate(zip(cases.selections, results, cases.labels)):
            out.write(f"{index} {selection} {result.outcome} {result.mask:x} {label}\n")
    counts = Counter(result.outcome for result in results)
    ports = [len(stream) for stream in model.port_streams(results)]
    return counts, ports


def write_ring(actions, expected, directory, command):
    with open(directory / "ring.in.hex", "w") as out:
        out.write(header(command))
        for action, write, address, data in actions:
            out.write(f"{(action << 44) | (write << 40) | (address << 32) | data:012x}\n")
    with open(directory / "ring.exp.hex", "w") as out:
        out.write(header(command))
        for packet in expected:
            value = 0
            if packet is not None:
                value = (packet.valid << 41) | (packet.write << 40) | (packet.address << 32) | packet.data
            out.write(f"{value:012x}\n")


def reciprocal_bound(directory, command):
    import numpy as np

    fractions = np.arange(1 << 23, dtype=np.int64)
    seeds = np.array(model.SEED_TABLE, dtype=np.int64)[fractions >> 17]
    products = ((1 << 13) | (fractions >> 10)) * seeds
    assert int(products.max()) <= 1 << 24
    corrections = ((1 << 24) - products) >> 10
    results = (seeds * corrections) >> 11

    # r * m - 1 in float64 is exact here: the product has at most 36 bits
    errors = results * ((1 << 23) + fractions) / float(1 << 35) - 1.0
    low = int(errors.argmin())
    high = int(errors.argmax())
    worst = low if -errors[low] >= errors[high] else high
    for index in (low, high):
        m = 1 + Fraction(index, 1 << 23)
        assert Fraction(int(results[index]), 4096) * m - 1 == Fraction(float(errors[index]))
        assert model.reciprocal_integer(index) == int(results[index])
    below = int((results < 2048).sum())
    lines = [
        f"# generated by {command}",
        "# relative error of r = R * 2^(-12-E) against 1/w over every significand of w",
        f"significands {1 << 23}",
        f"R_min {int(results.min())}",
        f"R_max {int(results.max())}",
        f"R_below_2048 {below} (fractions 0x{int(np.nonzero(results < 2048)[0].min()):06x} to 0x7fffff)"
        if below else "R_below_2048 0",
        f"error_min {errors[low]:.9e} at fraction 0x{low:06x}",
        f"error_max {errors[high]:.9e} at fraction 0x{high:06x}",
        f"bound {abs(errors[worst]):.9e} = 2^{math.log2(abs(errors[worst])):.4f}",
    ]
    (directory / "reciprocal_bound.txt").write_text("\n".join(lines) + "\n")
    return abs(float(errors[worst]))


def main():
    parser = argparse.ArgumentParser(description="write the vector files under tests/cases")
    parser.add_argument("sets", nargs="*", metavar="SET",
                        help=f"one or more of {', '.join(SETS)}; all by default")
    parser.add_argument("--out", type=Path, default=ROOT / "tests" / "cases")
    arguments = parser.parse_args()
    unknown = set(arguments.sets) - set(SETS)
    if unknown:
        parser.error(f"unknown set {', '.join(sorted(unknown))}")
    arguments.out.mkdir(parents=True, exist_ok=True)
    builders = {"workload": workload_set, "random": random_set, "special": special_set, "burst": burst_set,
                "sliver": sliver_set}
    seeds = {"workload": 1, "random": 2, "special": 3, "burst": 4, "ring": 5, "sliver": 6}
    for name in arguments.sets or SETS:
        command = f"python3 tests/gen_cases.py {name}"
        if name == "reciprocal":
            bound = reciprocal_bound(arguments.out, command)
            print(f"reciprocal: bound {bound:.6e}")
            continue
        rng = random.Random(seeds[name])
        if name == "ring":
            actions = ring_actions(rng)
            write_ring(actions, ring_expected(actions), arguments.out, command)
            print(f"ring: {len(actions)} actions")
            continue
        cases = builders[name](rng)
        counts, ports = write_case_set(cases, arguments.out, command)
        total = sum(counts.values())
        summary = " ".join(f"{outcome}={counts[outcome]}" for outcome in model.OUTCOMES)
        if name == "sliver":
            summary += f" pixels={write_pixels(cases, arguments.out, command)}"
        print(f"{name}: {total} triangles {summary} port_results={ports}")


if __name__ == "__main__":
    main()
