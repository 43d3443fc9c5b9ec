import math
import random
import sys
from fractions import Fraction

import numpy as np

from support import CASES, f32, run_tests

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


if __name__ == "__main__":
    sys.exit(run_tests(dict(globals())))
