#!/usr/bin/env python3
"""The window's placement rules in plain integers, against the exact model.

Booth rows, the tree and the leading digit anticipation are left out.
"""

import argparse
import os
import random
import sys

here = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(here, "..", "..", "model"))
sys.path.insert(0, here)

import gen_vectors  # noqa: E402
import tsu_fp32 as fp  # noqa: E402

DESIGN = {
    "alignment_limit": 73,
    "addend_high": 51,
    "addend_low": -52,
    "addend_dominant": 48,
    "lower_boundary": 70,
}

# each constant one step past what the case analysis allows
PAST_LIMIT = {
    "alignment_limit": 72,
    "addend_high": 50,
    "addend_low": -49,
    "addend_dominant": 24,
    "lower_boundary": 68,
}

LAST_BIT = 96


def fields(bits):
    exponent = (bits >> 23) & 0xFF
    significand = (bits & 0x7FFFFF) | 0x800000 if exponent else 0
    return (bits >> 31) & 1, exponent, significand


def window_result(operands, negate, round_up, rules):
    a, b, c, d, e = operands
    if fp.has_special(a, b, c, d, e):
        return fp.SPECIAL_RESULT, True
    sa, ea, ma = fields(a)
    sb, eb, mb = fields(b)
    sc, ec, mc = fields(c)
    sd, ed, md = fields(d)
    se, ee, me = fields(e)
    limit = rules["alignment_limit"]

    # product swap, a zero product aligned with the other
    zero_ab = ea == 0 or eb == 0
    zero_cd = ec == 0 or ed == 0
    sum_ab = ea + eb
    sum_cd = ec + ed
    if zero_ab and zero_cd:
        frame = ee - 174
        distance = 24
        delta = 0
        x_product, x_negative, y_product, y_negative = 0, 0, 0, 0
    else:
        swap = zero_ab or (not zero_cd and sum_ab < sum_cd)
        delta = 0 if zero_ab or zero_cd else abs(sum_ab - sum_cd)
        sum_x = sum_cd if swap else sum_ab
        frame = sum_x - 300
        distance = ee + 150 - sum_x
        product_ab = (ma * mb, sa ^ sb)
        product_cd = (mc * md, sc ^ sd ^ negate)
        (x_product, x_negative), (y_product, y_negative) = (
            (product_cd, product_ab) if swap else (product_ab, product_cd))
    shift = min(delta, limit)

    # addend placement, window column of its last bit
    distance_y = distance + delta
    sticky = False
    if distance >= rules["addend_high"]:
        column = LAST_BIT + rules["addend_high"]
    elif delta <= limit:
        if distance_y >= -23:
            column = LAST_BIT + distance
        elif delta <= 2:
            column = LAST_BIT + max(distance, rules["addend_low"])
        else:
            sticky = True
    else:
        if distance >= -23:
            column = LAST_BIT + distance
        elif distance_y >= -23:
            column = LAST_BIT - limit + min(distance_y, rules["addend_dominant"])
        else:
            sticky = True

    if delta > limit:
        lower_shift = delta - limit
    elif delta <= 2 and distance < rules["addend_low"]:
        lower_shift = rules["addend_low"] - distance
    else:
        lower_shift = 0
    upper = frame + max(0, distance - rules["addend_high"]) + 31

    if me == 0:
        addend = 0
    elif sticky:
        addend = 1
    else:
        addend = me << column
    value = ((-1) ** x_negative) * (x_product << LAST_BIT)
    value += ((-1) ** y_negative) * (y_product << (LAST_BIT - shift))
    value += ((-1) ** se) * addend
    if value == 0:
        return fp.POSITIVE_ZERO, False

    negative = value < 0
    magnitude = abs(value)
    lead = magnitude.bit_length() - 1
    biased = lead + upper - (lower_shift if lead <= rules["lower_boundary"] else 0)
    if lead >= 24:
        significand = magnitude >> (lead - 23)
        round_bit = (magnitude >> (lead - 24)) & 1
        sticky_bit = magnitude & ((1 << (lead - 24)) - 1) != 0
    else:
        significand = magnitude << (23 - lead)
        round_bit = 0
        sticky_bit = False
    if round_up:
        increment = not negative and (round_bit or sticky_bit)
    else:
        increment = round_bit and (sticky_bit or significand & 1)
    significand += increment
    if significand >> 24:
        significand >>= 1
        biased += 1
    if biased >= 255:
        if round_up and negative:
            return fp.NEGATIVE_MAXFLOAT, False
        return (negative << 31) | 0x7F800000, True
    if biased <= 0:
        if round_up:
            return (fp.NEGATIVE_ZERO if negative else fp.SMALLEST_NORMAL), False
        return negative << 31, False
    return (negative << 31) | (biased << 23) | (significand & 0x7FFFFF), False


def run(cases, rules):
    misses = 0
    for operands, negate, round_up, _ in cases:
        if window_result(operands, negate, round_up, rules) != fp.fma2(*operands, negate, round_up):
            misses += 1
    return misses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--count", type=int, default=100000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--bounds", action="store_true")
    options = parser.parse_args()

    rng = random.Random(options.seed)
    cases = [(row[:5], row[5], row[6], None) for row in gen_vectors.directed_cases()]
    cases += [gen_vectors.random_case(rng) for _ in range(options.count)]

    failed = 0
    misses = run(cases, DESIGN)
    print("design constants: %d of %d cases differ" % (misses, len(cases)))
    failed += misses != 0
    if options.bounds:
        for name, value in PAST_LIMIT.items():
            rules = dict(DESIGN, **{name: value})
            misses = run(cases, rules)
            print("%s = %d: %d of %d cases differ" % (name, value, misses, len(cases)))
            failed += misses == 0
    print("%d passed, %d failed" % (1 + (len(PAST_LIMIT) if options.bounds else 0) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
