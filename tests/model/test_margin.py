import math
import random
import sys
from fractions import Fraction

import numpy as np

from support import CASES, f32, float_of, run_tests

import tsu_model as model

CLAIMED_DISTANCE = 2290
WIDENING = model.WIDENING


def reciprocal_errors():
    fractions = np.arange(1 << 23, dtype=np.int64)
    seeds = np.array(model.SEED_TABLE, dtype=np.int64)[fractions >> 17]
    products = ((1 << 13) | (fractions >> 10)) * seeds
    results = (seeds * (((1 << 24) - products) >> 10)) >> 11
    return results, results * ((1 << 23) + fractions) / float(1 << 35) - 1.0


def bit_value(bits):
    return model.to_fraction(bits)


# distance from the centre, computed minus exact position, and whether the box holds the vertex
def projection_error(coordinate, w, scale, offset):
    exact_offset = bit_value(scale) * bit_value(coordinate) / bit_value(w)
    exact = exact_offset + bit_value(offset)
    position = model.screen_position(coordinate, w, scale, offset)
    pixel = position >> 8
    touched_low = math.ceil(exact) - 1
    touched_high = math.floor(exact)
    conservative = pixel - WIDENING <= touched_low and pixel + WIDENING >= touched_high
    return abs(exact_offset), Fraction(position, 256) - exact, conservative


def rigorous_distance(low, high):
    # r carries the reciprocal error, the two truncations only shrink, each fix loses under 1/256
    shrink = 1 - (1 + Fraction(low)) * (1 - Fraction(1, 2 ** 15)) ** 2
    relative = max(shrink, Fraction(high))
    return (WIDENING - Fraction(2, 256)) / relative, relative


def test_reciprocal_bound_file():
    results, errors = reciprocal_errors()
    lines = dict(line.split(" ", 1) for line in (CASES / "reciprocal_bound.txt").read_text().splitlines()
                 if not line.startswith("#"))
    assert lines["significands"] == str(1 << 23)
    assert int(lines["R_min"]) == int(results.min()) == 2047
    assert int(lines["R_max"]) == int(results.max()) == 4095
    assert float(lines["bound"].split()[0]) == float(f"{max(-errors.min(), errors.max()):.9e}")
    assert max(-errors.min(), errors.max()) < 8.0e-4


def test_margin_random():
    rng = random.Random(2290)
    worst = Fraction(0)
    worst_case = None
    checked = 0
    for _ in range(30000):
        scale = f32(rng.uniform(1.0, 2048.0))
        offset = f32(rng.uniform(0.0, 8192.0))
        w = f32(math.ldexp(rng.uniform(1.0, 2.0), rng.randint(-40, 40)))
        distance = rng.uniform(0.0, CLAIMED_DISTANCE) * rng.choice((1, -1))
        coordinate = f32(distance / model.to_fraction(scale) * float(model.to_fraction(w)))
        distance, error, conservative = projection_error(coordinate, w, scale, offset)
        if distance > CLAIMED_DISTANCE:
            continue
        checked += 1
        assert conservative, (hex(coordinate), hex(w), hex(scale), hex(offset))
        if abs(error) > worst:
            worst = abs(error)
            worst_case = (float(distance), float(error))
    print(f"margin random: {checked} vertices within {CLAIMED_DISTANCE} pixels, all conservative, "
          f"largest error {float(worst):.4f} pixel at distance {worst_case[0]:.1f}")


def test_margin_targeted():
    results, errors = reciprocal_errors()
    limit, relative = rigorous_distance(errors.min(), errors.max())
    print(f"margin bound: relative error at most {float(relative):.4e}, so every vertex within "
          f"{float(limit):.0f} pixels is conservative")
    assert limit > CLAIMED_DISTANCE

    # worst reciprocals, x significands that lose most in the first trunc16, and for each target
    # distance the scale significand near the one that reaches it that loses most in the second
    fractions = np.arange(1 << 23, dtype=np.int64)
    first_failure = None
    largest_error_inside = Fraction(0)
    for w_fraction in np.argsort(errors)[:4]:
        w = (127 << 23) | int(w_fraction)
        reciprocal = int(results[w_fraction])
        products = ((1 << 23) + fractions) * reciprocal
        shifts = np.where(products >= 1 << 35, 35 - 15, 34 - 15)
        losses = (products & ((1 << shifts) - 1)) / products
        for x_fraction in np.argsort(losses)[-24:]:
            u = int(products[x_fraction]) >> int(shifts[x_fraction])
            coordinate = (127 << 23) | int(x_fraction)
            for target in range(2000, 3400, 50):
                wanted = Fraction(target) * bit_value(w) / bit_value(coordinate) / 2 ** 11
                if not 1 <= wanted < 2:
                    continue
                centre = int((wanted - 1) * 2 ** 23)
                window = np.arange(max(centre - 4096, 0), min(centre + 4096, 1 << 23), dtype=np.int64)
                scaled = u * ((1 << 23) + window)
                scale_shifts = np.where(scaled >= 1 << 39, 39 - 15, 38 - 15)
                scale_losses = (scaled & ((1 << scale_shifts) - 1)) / scaled
                scale = ((127 + 11) << 23) | int(window[np.argmax(scale_losses)])
                exact = bit_value(scale) * bit_value(coordinate) / bit_value(w)
                # offset chosen so the exact position lands just past an integer
                offset = f32(float(2048 + 1 - exact % 1 + Fraction(1, 4096)))
                distance, error, conservative = projection_error(coordinate, w, scale, offset)
                if distance <= CLAIMED_DISTANCE:
                    assert conservative
                    largest_error_inside = max(largest_error_inside, abs(error))
                elif not conservative and (first_failure is None or distance < first_failure[0]):
                    first_failure = (distance, error, coordinate, w, scale, offset)
    print(f"margin targeted: largest error within {CLAIMED_DISTANCE} pixels {float(largest_error_inside):.4f} pixel")
    if first_failure:
        distance, error, coordinate, w, scale, offset = first_failure
        print(f"margin targeted: first failure found at {float(distance):.1f} pixels, error {float(error):.4f}, "
              f"x {coordinate:08x} w {w:08x} scale {scale:08x} offset {offset:08x}")
        assert distance > limit


# the winding bound against the exact determinant of the flushed vertices

def exact_determinant(values):
    return sum(values[i][3] * (values[j][0] * values[k][1] - values[j][1] * values[k][0])
               for i, (j, k) in enumerate(model.EDGE_PAIRS))


def shorten(value, significant):
    # keep the leading bits of a double, so that products of such coordinates are often exact
    if value == 0:
        return value
    exponent = math.frexp(value)[1]
    return math.ldexp(round(math.ldexp(value, significant - exponent)), exponent - significant)


def near_degenerate(rng):
    # two vertices at random depths and the third close to their line, on the eye ray of one, repeated
    # or exactly on the line, with exponents spread so that each term can lead. Short coordinates make
    # c0, c1, c2 and p exact in many of them.
    scale = 2.0 ** rng.randint(-20, 20)
    ws = [math.ldexp(rng.uniform(1, 2), rng.randint(-6, 6)) * scale for _ in range(3)]
    ends = [(rng.uniform(-1.2, 1.2), rng.uniform(-1.2, 1.2)) for _ in range(2)]
    kind = rng.random()
    if kind < 0.7:
        t = rng.uniform(-0.5, 1.5)
        width = math.ldexp(rng.uniform(1, 2), -rng.randint(4, 45)) * rng.choice((1, -1))
        dx, dy = ends[1][0] - ends[0][0], ends[1][1] - ends[0][1]
        third = (ends[0][0] + t * dx - width * dy, ends[0][1] + t * dy + width * dx)
    elif kind < 0.9:
        third = ends[rng.randrange(2)]
    else:
        third = ((ends[0][0] + ends[1][0]) / 2, (ends[0][1] + ends[1][1]) / 2)
    points = ends + [third]
    rng.shuffle(points)
    significant = rng.choice((24, 24, 2, 8, 12))
    ws = [shorten(w, 24 if significant == 24 else 2) for w in ws]
    vertices = [[f32(shorten(x * w, significant)), f32(shorten(y * w, significant)), f32(0.5 * w), f32(w)]
                for (x, y), w in zip(points, ws)]
    if 0.7 <= kind < 0.8:
        repeated = rng.randrange(3)
        vertices[repeated] = list(vertices[(repeated + 1) % 3])
    elif significant < 24 and rng.random() < 0.4:
        # a second vertex on the eye ray of the first, then moved off it by 2^-10 to 2^-21 of its x
        first, second = rng.sample(range(3), 2)
        factor = 2.0 ** rng.randint(-2, 2)
        vertices[second] = [f32(float_of(bits) * factor) for bits in vertices[first]]
        x = float_of(vertices[second][0]) or 1.0
        vertices[second][0] = f32(x + math.ldexp(abs(x), -rng.randint(10, 21)) * rng.choice((1, -1)))
    return model.make_triangle(vertices)


def test_winding_bound_random():
    rng = random.Random(326)
    config = model.make_config([f32(512.0), f32(512.0), f32(512.0), f32(512.0), f32(2.0 ** -10), f32(2.0 ** -10),
                                1023 << 16, 1023 << 16, 0xE402, 0])
    counts = {"certain": 0, "certain by exactness alone": 0, "uncertain": 0, "opposed": 0, "threshold": 0,
              "repeated vertex": 0, "exact zero": 0, "exact": 0}
    for _ in range(12000):
        triangle = near_degenerate(rng)
        result = model.evaluate(config, triangle)
        if result.outcome in ("killed", "overflow"):
            continue
        operations = {op.name: op for op in result.operations}
        det = operations["det"]
        w = [det.inputs[0], det.inputs[2], operations["p"].inputs[0]]
        c = [operations[f"c{i}"].bits for i in range(3)]
        bound = model.winding_bound(w, c, operations["p"].bits)
        values = [[model.to_fraction(model.vertex_field(triangle, i, k)) for k in range(4)] for i in range(3)]
        exact = exact_determinant(values)
        w0, c0, w1, c1, p = (model.to_fraction(bits) for bits in det.inputs)
        computed = w0 * c0 + w1 * c1 + p
        assert computed == det.value
        assert abs(exact - computed) < Fraction(2) ** (bound + 2), hex(triangle)
        assert result.exact == all(operations[name].exact for name in ("c0", "c1", "c2", "p"))
        if result.exact:
            assert computed == exact, hex(triangle)
            counts["exact"] += 1
        if result.certain:
            assert exact != 0 and (exact < 0) == bool(det.bits & model.SIGN), hex(triangle)
            counts["certain"] += 1
            counts["threshold"] += model.exponent(det.bits) == bound + 3
            counts["certain by exactness alone"] += not model.winding_certain(w, c, operations["p"].bits, det.bits)
        else:
            counts["uncertain"] += 1
            counts["opposed"] += exact != 0 and det.bits & model.MAGNITUDE != 0 and \
                (exact < 0) != bool(det.bits & model.SIGN)
        if result.outcome == "zero_area":
            assert exact == 0, hex(triangle)
        if model.repeated_vertex(values):
            assert exact == 0 and not result.certain and result.outcome in ("zero_area", "rejected")
            counts["repeated vertex"] += 1
        elif result.exact and exact == 0:
            assert result.outcome in ("zero_area", "rejected"), hex(triangle)
            counts["exact zero"] += 1
    print("winding bound: " + ", ".join(f"{count} {name}" for name, count in counts.items()))
    assert all(counts.values())


if __name__ == "__main__":
    sys.exit(run_tests(dict(globals())))
