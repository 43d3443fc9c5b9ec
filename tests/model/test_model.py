import sys
from fractions import Fraction

from support import CASES, f32, run_tests

import tsu_model as model

ONE = f32(1.0)
HALF = f32(0.5)
NAN = 0x7FC00000
NEGATIVE_ZERO = 0x80000000


def registers(width=1024, height=768, half_x=2.0 ** -10, half_y=2.0 ** -9, size=2, ports=0xE4, cull=0,
              scissor=None):
    scissor = scissor or ((0, width - 1), (0, height - 1))
    return model.make_config([f32(width / 2), f32(height / 2), f32(width / 2), f32(height / 2),
                              f32(half_x), f32(half_y), scissor[0][0] | scissor[0][1] << 16,
                              scissor[1][0] | scissor[1][1] << 16, size | ports << 8, cull])


def triangle(vertices, tag=0):
    return model.make_triangle([[f32(value) for value in vertex] for vertex in vertices], tag)


def square_touches_triangle(px, py, corners):
    # separating axes: the two square axes and the three edge normals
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


def edge_value(fields, i, x, y):
    a, b, c = (model.to_fraction(fields[name][i]) for name in ("a", "b", "c"))
    return a * x + b * y + c


# rounding helpers

def test_seed_table():
    assert len(model.SEED_TABLE) == 64
    assert model.SEED_TABLE[0] == 1016
    # 131072/131 = 1000.55 and 131072/133 = 985.50 round up
    assert model.SEED_TABLE[1] == 1001
    assert model.SEED_TABLE[2] == 986
    assert model.SEED_TABLE[32] == 679
    assert model.SEED_TABLE[63] == 514


def test_reciprocal_by_hand():
    # w = 1: M = 8192, T = 1016, P = 8323072, D = 8256, R = 4095
    assert model.reciprocal_integer(0) == 4095
    # w = 1.5: M = 12288, T = 679, P = 8343552, D = 8236, R = 2730
    assert model.reciprocal_integer(0x400000) == 2730
    assert model.reciprocal(f32(3.0)) == Fraction(2730, 2 ** 13)
    assert model.reciprocal(f32(0.75)) == Fraction(2730, 2 ** 11)
    # the thirteen top fraction bits all set give R = 2047, below the 2048 the text states
    assert model.reciprocal_integer(0x7FFFFF) == 2047
    assert model.reciprocal_integer(0x7FFBFF) == 2048


def test_trunc16():
    assert model.trunc16(Fraction(0)) == 0
    assert model.trunc16(1 + Fraction(1, 2 ** 15) + Fraction(1, 2 ** 16)) == 1 + Fraction(1, 2 ** 15)
    assert model.trunc16(-(1 + Fraction(1, 2 ** 15) + Fraction(1, 2 ** 16))) == -(1 + Fraction(1, 2 ** 15))
    assert model.trunc16(Fraction(0x1FFFF)) == 0x1FFFE
    assert model.trunc16(Fraction(0xFFFF, 2 ** 40)) == Fraction(0xFFFF, 2 ** 40)
    assert model.trunc16(Fraction(1, 3)) == Fraction(0xAAAA, 2 ** 17)
    assert model.trunc16(Fraction(-2, 3)) == -Fraction(0xAAAA, 2 ** 16)


def test_fix():
    assert model.fix(Fraction(0)) == 0
    assert model.fix(Fraction(255, 256 * 256)) == 0
    assert model.fix(Fraction(3, 512)) == 1
    assert model.fix(Fraction(-3, 512)) == -1
    assert model.fix(Fraction(960)) == 245760
    assert model.fix(Fraction(2 ** 17) - Fraction(1, 256)) == 2 ** 25 - 1
    assert model.fix(Fraction(2 ** 17)) == 2 ** 25 - 1
    assert model.fix(Fraction(-(2 ** 20))) == -(2 ** 25 - 1)


def test_pixel_floor():
    scale = f32(512.0)
    offset = f32(0.0)
    # fix truncates toward zero, so a position within 1/256 left of zero stays at pixel 0
    assert model.pixel_index(f32(-2.0 ** -20), ONE, scale, offset) == 0
    # x = -2^-7: u = -4095 * 2^-19, v = -4095/1024, fix = -1023, floor(-1023/256) = -4
    assert model.pixel_index(f32(-2.0 ** -7), ONE, scale, offset) == -4
    assert model.pixel_index(f32(2.0 ** -7), ONE, scale, offset) == 3
    assert model.pixel_index(f32(-0.5), ONE, scale, offset) == -256
    assert model.pixel_index(HALF, ONE, scale, f32(512.0)) == 767
    assert model.pixel_index(f32(1e30), ONE, scale, offset) == 2 ** 17 - 1
    assert model.pixel_index(f32(-1e30), ONE, scale, offset) == -(2 ** 17)


def test_nearest_rounding():
    def nearest(a, b, c=0.0, d=0.0, e=0.0, negate=False):
        return model.fma2(f32(a), f32(b), f32(c), f32(d), f32(e), negate, False)

    assert nearest(1.0, 1.0, 2.0 ** -12, 2.0 ** -12) == (f32(1.0), False)
    assert nearest(1.0 + 2.0 ** -23, 1.0, 2.0 ** -12, 2.0 ** -12) == (f32(1.0 + 2.0 ** -22), False)
    assert nearest(1.0, 1.0, 2.0 ** -12, 2.0 ** -13) == (f32(1.0), False)
    assert nearest(1.0, 1.0, 2.0 ** -12, 2.0 ** -12 + 2.0 ** -18) == (f32(1.0 + 2.0 ** -23), False)
    assert nearest(3.0, 5.0, 15.0, 1.0, 0.0, True) == (0, False)
    assert nearest(2.0 ** -63, 2.0 ** -63, 2.0 ** -75, 2.0 ** -76, 0.0, True) == (0x00800000, False)
    assert nearest(2.0 ** -63, 2.0 ** -63, 2.0 ** -75, 2.0 ** -75, 0.0, True) == (0, False)
    assert nearest(2.0 ** -65, -(2.0 ** -65)) == (NEGATIVE_ZERO, False)
    assert nearest(2.0 ** 64, 2.0 ** 64, 2.0 ** 52, 2.0 ** 52, 0.0, True) == (0x7F7FFFFF, False)
    assert nearest(2.0 ** 64, 2.0 ** 64, 2.0 ** 52, 2.0 ** 51, 0.0, True)[1]
    assert nearest(2.0 ** 64, -(2.0 ** 64), 2.0 ** 52, 2.0 ** 51)[1]


def test_upward_rounding():
    def upward(a, b, c=0.0, d=0.0, e=0.0):
        return model.fma2(f32(a), f32(b), f32(c), f32(d), f32(e), False, True)

    assert upward(1.0, 1.0, 2.0 ** -30, 1.0) == (f32(1.0 + 2.0 ** -23), False)
    assert upward(-1.0, 1.0, 2.0 ** -30, 1.0) == (f32(-1.0 + 2.0 ** -24), False)
    assert upward(2.0 ** -70, 2.0 ** -70) == (0x00800000, False)
    assert upward(-(2.0 ** -70), 2.0 ** -70) == (NEGATIVE_ZERO, False)
    assert upward(2.0 ** 100, 2.0 ** 27, 2.0 ** 100, 2.0 ** 27 - 16) == (0x7F7FFFFF, False)
    assert upward(2.0 ** 100, 2.0 ** 27, 2.0 ** 100, 2.0 ** 27 - 8) == (0x7F800000, True)
    assert upward(-(2.0 ** 100), 2.0 ** 27, -(2.0 ** 100), 2.0 ** 27) == (0xFF7FFFFF, False)
    assert upward(1.0, 1.0, -1.0, 1.0) == (0, False)


# whole triangle

def test_hand_record():
    # counter-clockwise triangle with w = 1, worked through by hand
    result = model.evaluate(registers(), triangle([[0, 0, 0.5, 1], [0.5, 0, 0.5, 1], [0, 0.5, 0.5, 1]], 0x1234))
    fields = model.unpack_record(result.record)
    assert result.outcome == "drawn" and result.mask == 0xF
    assert fields["a"] == [f32(-0.5), f32(0.5), 0]
    assert fields["b"] == [f32(-0.5), 0, f32(0.5)]
    assert fields["c"] == [f32(0.25 + 3 * 2.0 ** -11), f32(2.0 ** -11), f32(2.0 ** -10)]
    assert fields["det"] == f32(0.25)
    # x: 512, 767.9375 and 512; y: 384, 384 and 575.953125
    assert fields["box"] == (510, 382, 769, 577)
    assert fields["tag"] == 0x1234
    assert fields["flags"] == 0


def test_review_case_both_windings():
    # clockwise order from the review: det = -0.25, delivered edges must still be inside-positive
    clockwise = triangle([[0, 0, 0.5, 1], [0, 0.5, 0.5, 1], [0.5, 0, 0.5, 1]])
    counter = triangle([[0, 0, 0.5, 1], [0.5, 0, 0.5, 1], [0, 0.5, 0.5, 1]])
    config = registers(width=64, height=64, half_x=1 / 64, half_y=1 / 64, cull=0)
    coverage = []
    for order in (clockwise, counter):
        result = model.evaluate(config, order)
        assert result.outcome == "drawn"
        fields = model.unpack_record(result.record)
        interior = [(Fraction(1, 8), Fraction(1, 8)), (Fraction(1, 6), Fraction(1, 6)),
                    (Fraction(1, 100), Fraction(2, 5)), (Fraction(2, 5), Fraction(1, 100))]
        for x, y in interior:
            assert all(edge_value(fields, i, x, y) >= 0 for i in range(3))
        outside = (Fraction(1, 2), Fraction(1, 2))
        assert any(edge_value(fields, i, *outside) < 0 for i in range(3))
        pixels = set()
        for px in range(64):
            for py in range(64):
                x = (Fraction(2 * px + 1, 2) - 32) / 32
                y = (Fraction(2 * py + 1, 2) - 32) / 32
                if all(edge_value(fields, i, x, y) >= 0 for i in range(3)):
                    pixels.add((px, py))
        coverage.append(pixels)
    assert coverage[0] == coverage[1]

    # every pixel whose square touches the triangle is covered, and pixels clear of it are not
    corners = [(32, 32), (32, 48), (48, 32)]
    touched = {(px, py) for px in range(64) for py in range(64) if square_touches_triangle(px, py, corners)}
    assert len(touched) > 100 and touched <= coverage[0]
    assert (30, 35) not in coverage[0] and (45, 45) not in coverage[0] and (35, 30) not in coverage[0]


def test_winding_inverts_every_coefficient():
    config = registers(cull=0)
    front = model.evaluate(config, triangle([[-0.5, -0.4, 0.5, 1], [0.6, -0.3, 0.5, 1.25], [0.1, 0.7, 0.5, 2]]))
    back = model.evaluate(config, triangle([[-0.5, -0.4, 0.5, 1], [0.1, 0.7, 0.5, 2], [0.6, -0.3, 0.5, 1.25]]))
    assert front.flags == 0 and back.flags == model.FLAG_BACK_FACING
    f = model.unpack_record(front.record)
    b = model.unpack_record(back.record)
    # p rounds a different product in the two orders, so only the sign of det is sure to flip
    assert (f["det"] ^ b["det"]) >> 31 == 1
    assert abs(model.to_fraction(f["det"]) + model.to_fraction(b["det"])) < Fraction(1, 2 ** 20)
    # edge 0 of one order is edge 0 of the other, edges 1 and 2 swap
    assert (b["a"][0], b["b"][0], b["c"][0]) == (f["a"][0], f["b"][0], f["c"][0])
    assert (b["a"][1], b["b"][1], b["c"][1]) == (f["a"][2], f["b"][2], f["c"][2])
    assert f["box"] == b["box"]


def test_cull_modes():
    front = triangle([[-0.5, -0.4, 0.5, 1], [0.6, -0.3, 0.5, 1], [0.1, 0.7, 0.5, 1]])
    back = triangle([[-0.5, -0.4, 0.5, 1], [0.1, 0.7, 0.5, 1], [0.6, -0.3, 0.5, 1]])
    expected = {0: ("drawn", "drawn"), 1: ("drawn", "culled"), 2: ("culled", "drawn"), 3: ("culled", "culled")}
    for mode, outcomes in expected.items():
        config = registers(cull=mode)
        assert (model.evaluate(config, front).outcome, model.evaluate(config, back).outcome) == outcomes


def test_killed_record():
    for field in range(12):
        vertices = [[f32(v) for v in vertex] for vertex in ([-0.5, -0.4, 0.5, 1], [0.6, -0.3, 0.5, 1],
                                                             [0.1, 0.7, 0.5, 1])]
        vertices[field // 4][field % 4] = NAN if field % 2 else 0xFF800000
        result = model.evaluate(registers(), model.make_triangle(vertices, 0xBEEF))
        assert result.outcome == "killed" and result.mask == 1
        assert result.record == (0x01 << 400) | (0xBEEF << 384) | (0xFFFF << 320) | (0xFFFF << 336)


def test_overflow_record():
    big = 2.0 ** 64
    result = model.evaluate(registers(), triangle([[big, 0, 0.5, 1], [0, big, 0.5, 1], [0, 0, 0.5, 1]], 7))
    assert result.outcome == "overflow" and result.mask == 1
    assert result.record == (0x02 << 400) | (7 << 384) | (0xFFFF << 320) | (0xFFFF << 336)


def test_denormal_inputs_flush():
    plain = triangle([[0, -0.4, 0.5, 1], [0.6, -0.3, 0.5, 1], [0.1, 0.7, 0.5, 1]])
    with_denormal = plain | (0x00000001 << 0)
    negative = plain | (0x807FFFFF << 0)
    reference = model.evaluate(registers(), plain).record
    assert model.evaluate(registers(), with_denormal).record == reference
    assert model.evaluate(registers(), negative).record == reference
    guard = model.evaluate(registers(), plain | (0x80000010 << 96 + 128))
    assert guard.flags == model.FLAG_GUARD and guard.box == (0, 0, 1023, 767)


def test_clip_codes_and_rejection():
    w = Fraction(1)
    assert model.clip_code(Fraction(-2), Fraction(0), Fraction(1, 2), w) == 1
    assert model.clip_code(Fraction(2), Fraction(0), Fraction(1, 2), w) == 2
    assert model.clip_code(Fraction(0), Fraction(-2), Fraction(1, 2), w) == 4
    assert model.clip_code(Fraction(0), Fraction(2), Fraction(1, 2), w) == 8
    assert model.clip_code(Fraction(0), Fraction(0), Fraction(-1, 2), w) == 16
    assert model.clip_code(Fraction(0), Fraction(0), Fraction(3, 2), w) == 32
    assert model.clip_code(Fraction(1), Fraction(-1), Fraction(0), w) == 0
    assert model.clip_code(Fraction(0), Fraction(0), Fraction(0), Fraction(-1)) == 47
    outside = triangle([[2, 0.1, 0.5, 1], [3, -0.4, 0.5, 1], [5, 0.3, 0.5, 1]])
    assert model.evaluate(registers(), outside).outcome == "rejected"
    poisoned = outside | (NAN << 64)
    assert model.evaluate(registers(), poisoned).outcome == "killed"
    huge = 2.0 ** 64
    rejected_first = triangle([[2 * huge, 0, 0.5, huge], [4 * huge, 0, 0.5, huge], [2 * huge, huge / 2, 0.5, huge]])
    result = model.evaluate(registers(), rejected_first)
    assert result.outcome == "rejected" and result.flags & model.FLAG_OVERFLOW


def test_zero_area():
    config = registers()
    point = [0.25, 0.5, 0.5, 0.75]
    assert model.evaluate(config, triangle([point, point, [0.5, 0, 0.5, 1]])).outcome == "zero_area"
    # a repeated vertex at w = 1.25 leaves the rounding residue of p in det, and is still zero area
    residue = triangle([[-0.5, -0.4, 0.5, 1], [0.75, -0.375, 0.625, 1.25], [0.75, -0.375, 0.625, 1.25]])
    result = model.evaluate(config, residue)
    assert result.outcome == "zero_area" and model.unpack_record(result.record)["det"] == 0xB2800000
    # v2 = v0 + v1 cancels det exactly without a repeated vertex, and c0, c1, c2 and p are exact
    cancelling = triangle([[0.25, 0.5, 0.5, 0.75], [0.5, -0.25, 0.5, 1], [0.75, 0.25, 1, 1.75]])
    result = model.evaluate(config, cancelling)
    assert result.outcome == "zero_area" and result.exact and not result.certain
    # v2 = 2 * v0 with c0 and c2 rounded: V is zero but not known to be D, so the box is drawn
    rounded = triangle([[-0.5, -0.4, 0.5, 1], [0.75, -0.375, 0.625, 1.25], [-1, -0.8, 1, 2]])
    result = model.evaluate(config, rounded)
    assert result.outcome == "drawn" and not result.exact and not result.certain and result.flags == 0
    assert result.box_only and result.record & ((1 << 320) - 1) == 0


def test_repeated_vertex_compares_values():
    config = registers()
    other = [f32(v) for v in (0.5, -0.3, 0.5, 1.5)]

    def outcome(first, second):
        return model.evaluate(config, model.make_triangle([first, second, other])).outcome

    # +0 against -0 and denormals against zero in x, y and w, with z changed
    for component in (0, 1, 3):
        for first, second in ((0, NEGATIVE_ZERO), (0x00000001, 0), (0x807FFFFF, NEGATIVE_ZERO),
                              (0x00400000, 0x80000001)):
            vertex = [f32(0.125), f32(0.25), f32(0.5), ONE]
            vertex[component] = first
            twin = list(vertex)
            twin[component] = second
            twin[2] = f32(0.75)
            assert outcome(vertex, twin) == "zero_area", (component, first, second)

    # a difference of one ulp or of the sign in x, y or w is no repeated vertex
    for component in (0, 1, 3):
        for change in (lambda bits: bits + 1, lambda bits: bits ^ model.SIGN):
            vertex = [f32(0.125), f32(0.25), f32(0.5), ONE]
            twin = list(vertex)
            twin[component] = change(twin[component])
            assert outcome(vertex, twin) == "drawn", component


# winding certainty

def test_exponent():
    assert model.exponent(ONE) == 0
    assert model.exponent(f32(-3.0)) == 1
    assert model.exponent(0x00800000) == -126
    assert model.exponent(0x7F7FFFFF) == 127
    assert model.exponent(0) == model.exponent(NEGATIVE_ZERO) == model.exponent(0x00000001) == -102


def test_winding_terms_by_hand():
    # the hand record has c0 = 0.25, c1 = c2 = p = 0 and det = 0.25
    assert model.winding_terms([ONE] * 3, [f32(0.25), 0, 0], 0) == [-25, -125, -125, -126]
    assert model.winding_certain([ONE] * 3, [f32(0.25), 0, 0], 0, f32(0.25))
    # a zero w_i leaves its term out, whatever c_i is
    assert model.winding_terms([ONE, NEGATIVE_ZERO, f32(3.0)], [f32(0.25), f32(2.0 ** 100), f32(-6.0)], f32(-18.0)) \
        == [-25, None, -20, -20]
    assert model.winding_bound([0, 0, 0], [ONE] * 3, 0) == -126
    # T + 3 is the first certain binade, and det of zero is never certain
    assert model.winding_certain([ONE] * 3, [f32(0.25), 0, 0], 0, f32(2.0 ** -22))
    assert not model.winding_certain([ONE] * 3, [f32(0.25), 0, 0], 0, f32(-(2.0 ** -23) * 1.99))
    assert not model.winding_certain([ONE] * 3, [0, 0, 0], 0, 0)
    assert not model.winding_certain([ONE] * 3, [0, 0, 0], 0, NEGATIVE_ZERO)


def test_winding_threshold():
    # c0 = 0 at w0 = 2^100 gives T = t_0 = -25, and det = w1*c1 = y0. x0 = y2 = 2^-30 takes 2^-60 from c1,
    # which rounds it, so the bound decides.
    for y0, certain in ((2.0 ** -23, False), (2.0 ** -22, True), (-(2.0 ** -22), True), (-(2.0 ** -23), False)):
        vertices = [[2.0 ** -30, y0, 2.0 ** 99, 2.0 ** 100], [0, 0, 0.5, 1], [1, 2.0 ** -30, 0.5, 1]]
        result = model.evaluate(registers(), triangle(vertices))
        fields = model.unpack_record(result.record)
        assert result.outcome == "drawn" and result.certain == certain and not result.exact
        assert result.box_only == (not certain)
        assert fields["det"] == f32(y0)
        assert result.back_facing == (certain and y0 < 0)
        assert result.flags == (model.FLAG_BACK_FACING if result.back_facing else 0)
        if certain:
            assert all(fields[name][i] & model.MAGNITUDE for name, i in (("a", 2), ("b", 1), ("c", 1)))
        else:
            assert fields["a"] == fields["b"] == fields["c"] == [0, 0, 0]


SLIVER_CONFIG = [0x43FA0000] * 4 + [0x3A83126F] * 2 + [0x03E70000] * 2 + [0x0000E402, 0]
SLIVER = [[0x416F3F42, 0xC1B37F98, 0x42066ABF, 0x41FAB269], [0x4117D026, 0xC15F247C, 0xBFC10C4B, 0x419A4B70],
          [0x40DADF89, 0xC124366D, 0x4030A637, 0x41655913]]


def test_sliver_uncertain_in_every_cull_mode():
    # D is about +4.94e-7, but det rounds to -1.32e-6 against T = -18. Modes 1 and 2 deliver it, 3 culls it.
    values = [[model.to_fraction(bits) for bits in vertex] for vertex in SLIVER]
    exact = sum(values[i][3] * (values[j][0] * values[k][1] - values[j][1] * values[k][0])
                for i, (j, k) in enumerate(model.EDGE_PAIRS))
    assert 4.9e-7 < exact < 5.0e-7
    for mode in range(4):
        config = list(SLIVER_CONFIG)
        config[model.CULL_MODE] = mode
        result = model.evaluate(config, model.make_triangle(SLIVER))
        fields = model.unpack_record(result.record)
        assert not result.certain and not result.exact
        if mode == 3:
            assert result.outcome == "culled" and result.mask == 0
            continue
        assert result.outcome == "drawn" and result.mask == 0x2
        assert fields["det"] == 0xB5B10DF0 and fields["flags"] == 0
        assert fields["a"] == fields["b"] == fields["c"] == [0, 0, 0]
        assert fields["box"] == (736, 136, 747, 144)


def test_box_only_dilation_overflow_unused():
    config = registers(half_x=2.0 ** -10, half_y=2.0 ** -10)
    box_only = model.make_triangle([[0xDF800000, 0, 0x5E000000, 0x5E800000],
                                    [0x5E4CCCCA, 0xDF7FFFFC, 0x5ECCCCCA, 0x5F4CCCCA],
                                    [0xBC4CCCCE, 0xBC7FFFFC, 0x3C066665, 0x3C866665]])
    result = model.evaluate(config, box_only)
    assert [op.name for op in result.operations if op.overflow] == ["c2'"]
    assert result.outcome == "drawn" and result.box_only and not result.certain and result.flags == 0
    assert result.record & ((1 << 288) - 1) == 0
    # c2 = (2 - 2^-23) * 2^127 on a certain front face: its dilation overflows and kills it
    largest = model.make_triangle([[0x5F7FFFFF, 0, HALF, ONE], [0, f32(2.0 ** 64), HALF, ONE], [0, 0, HALF, ONE]])
    result = model.evaluate(config, largest)
    assert [op.name for op in result.operations if op.overflow] == ["c2'"]
    assert result.outcome == "overflow" and result.certain and not result.box_only and result.mask == 1
    # a zero-area triangle is box-only too, so its dilation overflow is not used either
    collinear = triangle([[-32, -16, 32, 64], [16, 8, 32, 64], [48, 24, 32, 64]])
    result = model.evaluate(registers(half_x=2.0 ** 127, half_y=2.0 ** 127), collinear)
    assert any(op.overflow for op in result.operations)
    assert result.outcome == "zero_area" and result.exact and result.box_only


def test_exact_and_flushed():
    def operation(result, name):
        return next(op for op in result.operations if op.name == name)

    # c2 = 2^-65 * 2^-65 is a denormal value: rounded to zero, so neither exact nor kept
    result = model.evaluate(registers(), model.make_triangle([[f32(2.0 ** -65), 0, HALF, ONE],
                                                              [0, f32(2.0 ** -65), HALF, ONE],
                                                              [ONE, f32(-1.0), HALF, ONE]]))
    c2 = operation(result, "c2")
    assert c2.bits == 0 and c2.value == Fraction(1, 2 ** 130) and c2.flushed and not c2.exact
    # p takes the flushed c2, so its own exact value is zero: exact and not flushed
    assert operation(result, "p").value == 0 and operation(result, "p").exact
    assert not operation(result, "p").flushed
    # the other terms cancel: V is zero, but c2 is not exact, so the box is drawn
    assert operation(result, "det").value == 0 and not result.exact
    assert result.outcome == "drawn" and not result.certain and result.box_only
    # 2^-126 itself is exact
    result = model.evaluate(registers(), model.make_triangle([[f32(2.0 ** -63), 0, HALF, ONE],
                                                              [0, f32(2.0 ** -63), HALF, ONE],
                                                              [ONE, f32(-1.0), HALF, ONE]]))
    assert operation(result, "c2").bits == 0x00800000 and operation(result, "c2").exact


def test_certain_by_exactness():
    # v2 is 2 * v0 but for y: det = -+2^-20 against 2^(T + 3) = 2^-19, exact, so certain either way
    for y2, back in ((2.0 ** -20, True), (-(2.0 ** -20), False)):
        vertices = [[1, 0, 0.5, 1], [0, 1, 0.5, 1], [2, y2, 1, 2]]
        result = model.evaluate(registers(), triangle(vertices))
        operations = {op.name: op for op in result.operations}
        assert not model.winding_certain([f32(1.0), f32(1.0), f32(2.0)], [operations[f"c{i}"].bits for i in range(3)],
                                         operations["p"].bits, operations["det"].bits)
        assert result.exact and result.certain and not result.box_only and result.back_facing == back
        assert result.outcome == "drawn" and result.record & ((1 << 288) - 1) != 0
        assert model.evaluate(registers(cull=1 if back else 2), triangle(vertices)).outcome == "culled"

        # one of c0, c1, c2 or p inexact hands the decision to the bound, which leaves it uncertain
        for name, changed in (("c0", [[1, 0, 0.5, 1], [2.0 ** -40, 1, 0.5, 1], [2, y2, 1, 2]]),
                              ("c1", [[1, 2.0 ** -50, 0.5, 1], [0, 1, 0.5, 1], [2, y2, 1, 2]]),
                              ("c2", [[1 + 2.0 ** -23, 0, 0.5, 1], [0, 1 + 2.0 ** -23, 0.5, 1], [2, y2, 1, 2]]),
                              ("p", [[1, 0, 0.5, 1], [0, 1 + 2.0 ** -23, 0.5, 1], [2, y2, 1, 2 + 2.0 ** -22]])):
            result = model.evaluate(registers(), triangle(changed))
            inexact = [op.name for op in result.operations if op.name in ("c0", "c1", "c2", "p") and not op.exact]
            assert inexact == [name] and not result.certain and result.box_only and result.outcome == "drawn"
            assert result.flags == 0 and result.record & ((1 << 288) - 1) == 0

    # V = +-2^-130 flushes det to +0 or -0, and the winding is still certain from exactness
    for x1, back in ((2.0 ** -30, False), (-(2.0 ** -30), True)):
        vertices = [[0, 0, 0, 2.0 ** -70], [x1, 0, 0.5, 1], [0, 2.0 ** -30, 0.5, 1]]
        result = model.evaluate(registers(), triangle(vertices))
        fields = model.unpack_record(result.record)
        assert fields["det"] == (NEGATIVE_ZERO if back else 0)
        assert result.exact and result.certain and result.back_facing == back and not result.box_only
        assert result.outcome == "drawn" and all(fields["a"][i] or fields["b"][i] for i in range(3))


def test_exact_zero_area():
    for vertices in ([[0xBF700000, 0xBF700000, HALF, ONE], [0x3F700000, 0x3F700000, HALF, ONE], [0, 0, HALF, ONE]],
                     [[f32(-0.75), f32(0.375), HALF, ONE], [f32(0.25), f32(-0.625), HALF, ONE],
                      [f32(-1.5), f32(0.75), ONE, f32(2.0)]],
                     # on a plane through the eye, with v2 behind it: zero area rather than the whole scissor
                     [[HALF, 0, HALF, ONE], [0, HALF, HALF, ONE], [HALF, f32(-1.0), f32(-0.5), f32(-1.0)]]):
        result = model.evaluate(registers(), model.make_triangle(vertices))
        assert result.outcome == "zero_area" and result.exact and result.mask == 0
    # the same plane with v1 and v2 on one eye ray and c2 rounded: the box is the scissor
    result = model.evaluate(registers(), triangle([[0.5, 0.3, 0.5, 1], [0.1, 0.7, 0.5, 0.9], [-0.2, -1.4, -1, -1.8]]))
    assert result.outcome == "drawn" and not result.exact and result.flags == model.FLAG_GUARD
    assert result.box == (0, 0, 1023, 767) and result.record & ((1 << 288) - 1) == 0


def test_flushed_coefficient_box_only():
    # v1 and v2 at w = 2^-63 give a0 and b0 of 0.75 * 2^-126, flushed, on a certain front face
    vertices = [[0x49C00000, 0x49C00000, 0x49000000, 0x49800000], [0x1F800000, 0x20000000, 0x1F800000, 0x20000000],
                [0x20200000, 0x1F000000, 0x1F800000, 0x20000000]]
    for mode, mirrored in ((0, False), (0, True), (1, True), (2, False)):
        flipped = [[vertex[0] ^ (model.SIGN if mirrored else 0)] + vertex[1:] for vertex in vertices]
        result = model.evaluate(registers(cull=mode), model.make_triangle(flipped))
        flushed = [op.name for op in result.operations if op.flushed]
        assert flushed == ["a0", "b0"] and result.certain and result.box_only
        assert result.back_facing == mirrored
        if mode:
            assert result.outcome == "culled"
            continue
        fields = model.unpack_record(result.record)
        assert result.outcome == "drawn" and fields["a"] == fields["b"] == fields["c"] == [0, 0, 0]
        assert fields["flags"] == (model.FLAG_BACK_FACING if mirrored else 0)

    # a flushed p or det is not one of the nine and leaves the edges
    result = model.evaluate(registers(), triangle([[0, 2.0 ** -41, 2.0 ** -42, 2.0 ** -40],
                                                  [2.0 ** -41, 0, 2.0 ** -42, 2.0 ** -40],
                                                  [0, 2.0 ** -42, 0, 2.0 ** -60]]))
    assert [op.name for op in result.operations if op.flushed] == ["p"]
    assert result.certain and not result.box_only and result.outcome == "drawn"


def test_cull_mode_3_culls_uncertain():
    rounded = triangle([[-0.5, -0.4, 0.5, 1], [0.75, -0.375, 0.625, 1.25], [-1, -0.8, 1, 2]])
    outcomes = [model.evaluate(registers(cull=mode), rounded).outcome for mode in range(4)]
    assert outcomes == ["drawn", "drawn", "drawn", "culled"]


def test_guard_box_is_scissor():
    config = registers(scissor=((10, 20), (30, 40)), size=0)
    result = model.evaluate(config, triangle([[-0.5, -0.4, 0.5, 1], [0.6, -0.3, 0.5, -1], [0.1, 0.7, 0.5, 1]]))
    assert result.outcome == "drawn" and result.flags & model.FLAG_GUARD
    assert result.box == (10, 30, 20, 40)
    empty = registers(scissor=((10, 9), (30, 40)))
    assert model.evaluate(empty, triangle([[-0.5, -0.4, 0.5, 1], [0.6, -0.3, 0.5, -1],
                                           [0.1, 0.7, 0.5, 1]])).outcome == "empty_box"


def test_port_mask():
    identity = 0xE4 << 8
    assert model.port_mask((32, 32, 63, 63), identity | 2) == 0x8
    assert model.port_mask((64, 32, 95, 63), identity | 2) == 0x4
    assert model.port_mask((32, 64, 63, 95), identity | 2) == 0x2
    assert model.port_mask((0, 0, 31, 31), identity | 2) == 0x1
    assert model.port_mask((60, 0, 70, 31), identity | 2) == 0x3
    assert model.port_mask((0, 60, 31, 70), identity | 2) == 0x5
    assert model.port_mask((60, 60, 70, 70), identity | 2) == 0xF
    assert model.port_mask((0, 0, 7, 7), identity | 0) == 0x1
    assert model.port_mask((8, 0, 15, 7), identity | 0) == 0x2
    assert model.port_mask((0, 0, 1023, 1023), identity | 7) == 0x1
    assert model.port_mask((1024, 1024, 1100, 1100), identity | 7) == 0x8
    assert model.port_mask((60, 60, 70, 70), 0xAA00 | 2) == 0x4
    assert model.port_mask((32, 0, 63, 31), 0x1B00 | 2) == 0x4


def test_port_streams():
    config = registers(size=7)
    results = [
        model.evaluate(config, triangle([[-0.5, -0.4, 0.5, 1], [0.6, -0.3, 0.5, 1], [0.1, 0.7, 0.5, 1]], 0)),
        model.evaluate(config, triangle([[2, 0.1, 0.5, 1], [3, -0.4, 0.5, 1], [5, 0.3, 0.5, 1]], 1)),
        model.evaluate(config, triangle([[0, 0, 0.5, 1], [float("nan"), 0, 0.5, 1], [0, 0.5, 0.5, 1]], 2)),
    ]
    streams = model.port_streams(results)
    assert [sequence for sequence, _ in streams[0]] == [0, 2]
    assert streams[1] == streams[2] == streams[3] == []
    assert streams[0][1][1] >> 400 == model.FLAG_KILLED


# register ring

def test_ring_reads_and_writes():
    ring = model.Ring()
    assert ring.packet(False, 0xE1).data == 0
    assert ring.packet(False, 0x00).data is None
    assert ring.packet(True, 0xF0, 0x3F800000).valid
    last = model.NUM_TILES - 1
    assert ring.packet(True, 0x38, 0xFFFFFFFF).valid
    assert ring.packet(True, (last << 4) | 9, 0xFFFFFFFF).valid
    assert ring.packet(True, 0xC0, 0x12345678).valid
    assert all(ring.packet(False, tile << 4).data == 0x3F800000 for tile in range(model.NUM_TILES))
    assert ring.packet(False, 0x38).data == 0xFF07
    assert ring.packet(False, (last << 4) | 9).data == 0x3
    assert ring.packet(False, 0x3A).data == 0
    for address in (0xC0, 0xD0, 0xE0, 0xE2, 0xF0, 0xF9):
        assert ring.packet(False, address).data == 0


def test_ring_commit():
    ring = model.Ring()
    for register in range(10):
        ring.packet(True, 0xF0 | register, register + 1)
    assert ring.packet(True, 0xE0).valid
    assert ring.packet(False, 0xE1).data == model.STATUS_PENDING
    dropped = ring.packet(True, 0x05, 99)
    assert not dropped.valid and dropped.data == 99
    assert not ring.packet(True, 0xE0).valid
    assert ring.packet(False, 0xE1).data == model.STATUS_PENDING | model.STATUS_WRITE_DROPPED
    assert ring.packet(True, 0xE1, 0x2).valid
    assert ring.packet(False, 0xE1).data == model.STATUS_PENDING
    assert ring.packet(False, 0x05).data == 6
    ring.copy()
    assert ring.active[4] == [1, 2, 3, 4, 5, 6, 7, 8, 9 & 0xFF07, 10 & 3]
    ring.commit_end()
    assert ring.packet(False, 0xE1).data == model.STATUS_CONFIG_VALID
    ring.packet(True, 0xE0)
    ring.ring_reset()
    assert ring.packet(False, 0xE1).data == 0
    ring.packet(True, 0xE0)
    ring.copy()
    ring.ring_reset()
    assert ring.packet(False, 0xE1).data == model.STATUS_CONFIG_VALID


# committed vectors

def read_hex(path):
    lines = path.read_text().split("\n")
    assert lines[0].startswith("// generated by python3 tests/gen_cases.py")
    return [int(line, 16) for line in lines[1:] if line]


def test_vectors_match_model():
    for name in ("workload", "random", "special", "burst", "sliver"):
        words = read_hex(CASES / f"{name}.config.hex")
        configs = [[word >> (32 * index) & 0xFFFFFFFF for index in range(10)] for word in words]
        triangles = read_hex(CASES / f"{name}.tri.hex")
        selections = read_hex(CASES / f"{name}.cfgsel.hex")
        expected = read_hex(CASES / f"{name}.exp.hex")
        assert read_hex(CASES / f"{name}.count.hex") == [len(triangles), len(configs)]
        assert len(triangles) == len(selections) == len(expected)
        for index, (word, selection, line) in enumerate(zip(triangles, selections, expected)):
            result = model.evaluate(configs[selection], word)
            assert line == (result.mask << 408) | result.record, f"{name} triangle {index}"
        for path in (CASES / f"{name}.tri.hex", CASES / f"{name}.exp.hex"):
            assert path.stat().st_size < 1 << 20


def test_sliver_pixels_match_model():
    import gen_cases

    words = read_hex(CASES / "sliver.config.hex")
    configs = [[word >> (32 * index) & 0xFFFFFFFF for index in range(10)] for word in words]
    triangles = read_hex(CASES / "sliver.tri.hex")
    selections = read_hex(CASES / "sliver.cfgsel.hex")
    lines = read_hex(CASES / "sliver.pixels.hex")
    pixels = {}
    for word in lines:
        pixels.setdefault(word >> 32, []).append((word >> 16 & 0xFFFF, word & 0xFFFF))
    assert sorted(pixels) == list(range(len(triangles)))
    for index, (word, selection) in enumerate(zip(triangles, selections)):
        assert pixels[index] == gen_cases.touched_pixels(configs[selection], word), index

    # the touch test against a square with one corner on the triangle and one just clear of it
    corners = [(Fraction(0), Fraction(0)), (Fraction(4), Fraction(0)), (Fraction(0), Fraction(4))]
    assert gen_cases.square_touches(2, 2, corners)
    assert not gen_cases.square_touches(2, 2, [(x - Fraction(1, 2 ** 40), y) for x, y in corners])
    assert gen_cases.square_touches(-1, -1, corners) and not gen_cases.square_touches(-2, -1, corners)


def test_ring_vectors_match_model():
    import gen_cases

    actions = [(word >> 44, word >> 40 & 1, word >> 32 & 0xFF, word & 0xFFFFFFFF)
               for word in read_hex(CASES / "ring.in.hex")]
    expected = read_hex(CASES / "ring.exp.hex")
    packets = gen_cases.ring_expected(actions)
    assert len(packets) == len(expected)
    for packet, word in zip(packets, expected):
        value = 0
        if packet is not None:
            value = packet.valid << 41 | packet.write << 40 | packet.address << 32 | packet.data
        assert value == word


if __name__ == "__main__":
    sys.exit(run_tests(dict(globals())))
