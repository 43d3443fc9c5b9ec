#!/usr/bin/env python3
"""Operand vectors for the fused unit's bench, with results from the exact model.

Each output line holds nine hexadecimal fields:
a b c d e mode result flags category
where mode is in_negate_cd | in_round_up << 1, and flags is
out_overflow | early_negative << 1 | early_zero << 2 | out_exact << 3.
"""

import argparse
import collections
import itertools
import math
import multiprocessing
import os
import random
import sys
from fractions import Fraction

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import tsu_fp32 as fp  # noqa: E402

CATEGORIES = [
    "uniform",
    "cluster",
    "spread",
    "cancel_addend",
    "cancel_products",
    "near_cancel",
    "binade_cancel",
    "small_pair",
    "tie",
    "boundary_low",
    "boundary_high",
    "special",
]

WEIGHTS = [12, 12, 20, 10, 10, 10, 10, 8, 6, 5, 5, 2]

# category numbers after the random mix
DIRECTED = len(CATEGORIES)
EXACT = DIRECTED + 1

# one vector of the exactness category follows every EXACT_SPACING of the mix
EXACT_SPACING = 10


def pack(sign, exponent, fraction):
    return ((sign & 1) << 31) | ((exponent & 0xFF) << 23) | (fraction & 0x7FFFFF)


def fraction_bits(rng):
    style = rng.random()
    if style < 0.55:
        return rng.getrandbits(23)
    if style < 0.80:
        # few significant bits, so products and sums come out exact
        keep = rng.randint(0, 12)
        return (rng.getrandbits(23) >> (23 - keep)) << (23 - keep) if keep else 0
    if style < 0.90:
        return 0x7FFFFF
    return 0


def number(rng, exponent, sign=None):
    if sign is None:
        sign = rng.getrandbits(1)
    return pack(sign, exponent, fraction_bits(rng))


def clamp_exponent(exponent):
    return max(1, min(254, exponent))


def split_exponent(rng, total):
    """Biased exponents ea, eb with ea + eb = total, both in 1..254 if possible."""
    total = max(2, min(508, total))
    low = max(1, total - 254)
    high = min(254, total - 1)
    first = rng.randint(low, high)
    return first, total - first


def product_operands(rng, total, sign=None):
    ea, eb = split_exponent(rng, total)
    return number(rng, ea, sign), number(rng, eb)


def maybe_zero(rng, value, probability):
    if rng.random() < probability:
        if rng.random() < 0.5:
            return value & 0x80000000
        return (value & 0x80000000) | rng.getrandbits(23)
    return value


def case_uniform(rng):
    values = []
    for _ in range(5):
        exponent = rng.randint(0, 254)
        values.append(pack(rng.getrandbits(1), exponent, rng.getrandbits(23)))
    return values


def case_cluster(rng):
    base = rng.randint(1, 254)
    spread = rng.choice([0, 1, 2, 4, 8, 12, 16, 24, 32, 48, 64, 127])
    values = [number(rng, clamp_exponent(base + rng.randint(-spread, spread))) for _ in range(5)]
    return [maybe_zero(rng, value, 0.05) for value in values]


def case_spread(rng):
    # product exponent sums and the addend exponent at a chosen distance
    first = rng.randint(2, 508)
    delta = rng.choice([rng.randint(-3, 3), rng.randint(-80, 80), rng.randint(-300, 300)])
    distance = rng.choice([rng.randint(-30, 30), rng.randint(-120, 80), rng.randint(-400, 300)])
    a, b = product_operands(rng, first)
    c, d = product_operands(rng, first + delta)
    e = number(rng, clamp_exponent(first - 127 + distance))
    values = [a, b, c, d, e]
    if rng.random() < 0.1:
        index = rng.randrange(5)
        values[index] = maybe_zero(rng, values[index], 1.0)
    return values


def exact_product_pair(rng):
    """Operands a, b with a short product and an addend e = -a*b, if it fits."""
    for _ in range(20):
        total = rng.randint(2, 508)
        ea, eb = split_exponent(rng, total)
        a = pack(rng.getrandbits(1), ea, (rng.getrandbits(23) >> 12) << 12)
        b = pack(rng.getrandbits(1), eb, (rng.getrandbits(23) >> 12) << 12)
        value = -(fp.input_value(a) * fp.input_value(b))
        bits, overflow = fp.round_nearest_even(value)
        if not overflow and bits and fp.input_value(bits) == value:
            return a, b, bits
    return a, b, 0


def third_term(rng, anchor_exponent):
    # exponent sum of a product placed at a chosen distance from the anchor
    distance = rng.choice([rng.randint(-60, 10), rng.randint(-260, 60), rng.randint(-4, 4)])
    return product_operands(rng, anchor_exponent + 127 + distance)


def case_cancel_addend(rng):
    a, b, e = exact_product_pair(rng)
    c, d = third_term(rng, (e >> 23) & 0xFF)
    if rng.random() < 0.1:
        c = maybe_zero(rng, c, 1.0)
    return [a, b, c, d, e]


def scaled_pair(rng, a, b):
    """c, d with c*d = a*b, by moving exponent between the factors."""
    ea = (a >> 23) & 0xFF
    eb = (b >> 23) & 0xFF
    shift = rng.randint(-(ea - 1), 254 - ea)
    shift = max(shift, eb - 254)
    shift = min(shift, eb - 1)
    c = (a & ~(0xFF << 23)) | (clamp_exponent(ea + shift) << 23)
    d = (b & ~(0xFF << 23)) | (clamp_exponent(eb - shift) << 23)
    if rng.random() < 0.5:
        c, d = d, c
    if rng.random() < 0.5:
        c ^= 0x80000000
        d ^= 0x80000000
    return c, d


def case_cancel_products(rng):
    total = rng.randint(2, 508)
    a, b = product_operands(rng, total)
    c, d = scaled_pair(rng, a, b)
    distance = rng.choice([rng.randint(-60, 40), rng.randint(-300, 100), rng.randint(-30, -20)])
    e = number(rng, clamp_exponent(total - 127 + distance))
    if rng.random() < 0.1:
        e = maybe_zero(rng, e, 1.0)
    return [a, b, c, d, e]


def nudge(rng, value):
    step = rng.choice([1, 1, 2, 3, 1 << rng.randint(0, 22)])
    fraction = (value & 0x7FFFFF) + rng.choice([-step, step])
    fraction = max(0, min(0x7FFFFF, fraction))
    return (value & ~0x7FFFFF) | fraction


def case_near_cancel(rng):
    total = rng.randint(2, 508)
    a, b = product_operands(rng, total)
    c, d = scaled_pair(rng, a, b)
    if rng.random() < 0.5:
        c = nudge(rng, c)
    else:
        d = nudge(rng, d)
    distance = rng.choice([rng.randint(-80, 30), rng.randint(-300, 100), rng.randint(-52, -40)])
    e = number(rng, clamp_exponent(total - 127 + distance))
    return [a, b, c, d, e]


def case_binade_cancel(rng):
    # a*b is a power of two and c*d lies a few ulps beside it, so their
    # significand products sit up to two binades apart before cancelling
    a = pack(rng.getrandbits(1), rng.randint(64, 190), 0)
    b = pack(rng.getrandbits(1), rng.randint(64, 190), 0)
    target = abs(fp.input_value(a) * fp.input_value(b))
    c = number(rng, rng.randint(100, 154))
    quotient, _ = fp.round_nearest_even(target / abs(fp.input_value(c)))
    d = quotient + rng.randint(-3, 3)
    if rng.random() < 0.5:
        d ^= 0x80000000
    total = ((a >> 23) & 0xFF) + ((b >> 23) & 0xFF)
    distance = rng.choice([rng.randint(-60, -20), rng.randint(-80, 30), rng.randint(-200, -40)])
    e = number(rng, clamp_exponent(total - 127 + distance))
    return [a, b, c, d, e]


def case_small_pair(rng):
    # one large product, the other product and the addend far below and
    # cancelling or nearly cancelling each other
    c, d, e = exact_product_pair(rng)
    if rng.random() < 0.4:
        e = nudge(rng, e)
    ee = (e >> 23) & 0xFF
    gap = rng.choice([rng.randint(20, 80), rng.randint(60, 300)])
    a, b = product_operands(rng, ee + 127 + gap)
    if rng.random() < 0.3:
        a, b, c, d = c, d, a, b
    return [a, b, c, d, e]


def case_tie(rng):
    # e + a*b lands on a midpoint of e's binade or near it, c*d breaks or keeps it
    ee = rng.randint(26, 254)
    e = pack(rng.getrandbits(1), ee, rng.getrandbits(23))
    half_ulp_exponent = ee - 24
    ea, eb = split_exponent(rng, half_ulp_exponent + 127)
    a = pack(rng.getrandbits(1), ea, 0)
    b = pack(0, eb, 0)
    if rng.random() < 0.3:
        b = pack(0, eb, rng.choice([0x400000, 0x200000, 0x600000]))
    choice = rng.random()
    if choice < 0.35:
        c, d = 0, 0
    elif choice < 0.7:
        c, d = product_operands(rng, half_ulp_exponent + 127 - rng.randint(24, 200))
    else:
        c, d = scaled_pair(rng, a, b)
    return [a, b, c, d, e]


def case_boundary_low(rng):
    # results near 2**-126
    e = pack(rng.getrandbits(1), rng.choice([1, 1, 2, 3]), fraction_bits(rng))
    if rng.random() < 0.3:
        e = maybe_zero(rng, e, 1.0)
    target = rng.choice([1, 2, 0]) + 127 - rng.randint(0, 30)
    a, b = product_operands(rng, target)
    c, d = product_operands(rng, target - rng.randint(-2, 40))
    if rng.random() < 0.3:
        c, d = scaled_pair(rng, a, b)
        c = nudge(rng, c)
    return [a, b, c, d, e]


def case_boundary_high(rng):
    # results near 2**128
    e = pack(rng.getrandbits(1), rng.choice([254, 254, 253, 252]), fraction_bits(rng))
    if rng.random() < 0.3:
        e = (e & 0x80000000) | 0x7F7FFFFF
    target = rng.randint(254 - 30, 254) + 127
    a, b = product_operands(rng, target)
    c, d = product_operands(rng, target - rng.randint(-2, 60))
    if rng.random() < 0.2:
        e = maybe_zero(rng, e, 1.0)
    return [a, b, c, d, e]


def case_special(rng):
    values = case_cluster(rng)
    index = rng.randrange(5)
    values[index] = pack(rng.getrandbits(1), 0xFF, rng.getrandbits(23) if rng.random() < 0.5 else 0)
    return values


BUILDERS = {name: globals()["case_" + name] for name in CATEGORIES}


# exactness category: a third term chosen against two others leaves an exact
# result, or one a single step from it

Term = collections.namedtuple("Term", "value pair addend")

SIGN = 0x80000000


def lead_exponent(value):
    """e with 2**e <= abs(value) < 2**(e+1), for a nonzero value."""
    magnitude = abs(Fraction(value))
    e = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    if Fraction(2) ** e > magnitude:
        e -= 1
    return e


def float_bits(value):
    """The normal number or zero equal to value, or None."""
    if value == 0:
        return 0
    bits, overflow = fp.round_nearest_even(value)
    if overflow or not bits & 0x7FFFFFFF or fp.input_value(bits) != value:
        return None
    return bits


def power(exponent):
    assert -126 <= exponent <= 127
    return pack(0, exponent + 127, 0)


def power_pair(exponent):
    """Two normal powers of two whose product is 2**exponent."""
    first = max(-126, min(127, exponent // 2))
    return power(first), power(exponent - first)


def short_float(rng, lead, width, sign):
    """A normal number of binade lead with exactly width significant bits."""
    fraction = (rng.getrandbits(width - 1) | 1) << (24 - width) if width > 1 else 0
    return pack(sign, lead + 127, fraction)


def random_width(rng):
    return rng.choice([1, 24, rng.randint(1, 12), rng.randint(1, 24)])


def factor_exponents(rng, lead):
    low = max(-126, lead - 127)
    high = min(127, lead + 126)
    if low > high:
        return None
    first = rng.randint(low, high)
    return first, lead - first


def split(rng, value):
    """Normal c and d with c*d == value, d a power of two, or None."""
    exponents = factor_exponents(rng, lead_exponent(value))
    if exponents is None:
        return None
    c = float_bits(value / Fraction(2) ** exponents[1])
    if c is None:
        return None
    return c, power(exponents[1])


def zero_operand(rng):
    return rng.choice([0, SIGN, pack(rng.getrandbits(1), 0, rng.getrandbits(23))])


def zero_term(rng):
    return Term(Fraction(0), (zero_operand(rng), number(rng, rng.randint(0, 254))), zero_operand(rng))


def value_term(rng, value):
    if value == 0:
        return zero_term(rng)
    pair = split(rng, value)
    addend = float_bits(value)
    if pair is None and addend is None:
        return None
    return Term(value, pair, addend)


def product_term(rng, lead, sign=None):
    exponents = factor_exponents(rng, lead)
    if exponents is None:
        return None
    if sign is None:
        sign = rng.getrandbits(1)
    a = short_float(rng, exponents[0], random_width(rng), sign)
    b = short_float(rng, exponents[1], random_width(rng), 0)
    value = fp.input_value(a) * fp.input_value(b)
    return Term(value, (a, b), float_bits(value))


def addend_term(rng, lead, sign=None):
    if not -126 <= lead <= 127:
        return None
    if sign is None:
        sign = rng.getrandbits(1)
    e = short_float(rng, lead, random_width(rng), sign)
    return Term(fp.input_value(e), split(rng, fp.input_value(e)), e)


def random_term(rng, lead, sign=None):
    builder = product_term if rng.random() < 0.6 else addend_term
    return builder(rng, lead, sign)


def arrange(rng, terms, negate):
    """Operands whose contributions a*b, s*c*d and e are the three terms, or None."""
    orders = [order for order in itertools.permutations(terms)
              if order[0].pair and order[1].pair and order[2].addend is not None]
    if not orders:
        return None
    first, second, third = rng.choice(orders)
    a, b = first.pair
    c, d = second.pair
    if negate:
        c ^= SIGN
    if rng.random() < 0.5:
        a, b = b, a
    if rng.random() < 0.5:
        c, d = d, c
    return [a, b, c, d, third.addend]


def target_lead(rng):
    style = rng.random()
    if style < 0.6:
        return rng.randint(-126, 127)
    if style < 0.8:
        return rng.randint(-134, -120)
    return rng.randint(121, 129)


def exact_sized(rng, negate):
    # results of every width and binade, or a unit, half a unit or less beside one
    lead = target_lead(rng)
    first = random_term(rng, lead + rng.randint(0, 1))
    if first is None:
        return None
    placement = rng.random()
    if placement < 0.5:
        second = random_term(rng, lead - rng.randint(0, 24))
    elif placement < 0.75:
        second = random_term(rng, lead - rng.randint(24, 50))
    else:
        second = random_term(rng, lead + rng.randint(-1, 2), int(first.value > 0))
    if second is None or first.value + second.value == 0:
        return None
    total = first.value + second.value
    unit = Fraction(2) ** (lead_exponent(total) - rng.randint(1, 24) + 1)
    result = math.floor(total / unit + Fraction(1, 2)) * unit
    if result == 0:
        return None
    step = rng.choice([None, None, None, 0, 1, rng.randint(2, 40)])
    if step is not None:
        result += rng.choice([-1, 1]) * Fraction(2) ** (lead_exponent(result) - 23 - step)
    residual = value_term(rng, result - total)
    if residual is None:
        return None
    return arrange(rng, [first, second, residual], negate)


def exact_far(rng, negate):
    # the smaller product far below the larger, within the window's clamp and beyond it
    distance = rng.choice([rng.randint(20, 80), rng.randint(70, 80), rng.randint(80, 340)])
    lead = rng.randint(max(-126, distance - 252), 127)
    large = product_term(rng, lead)
    small = product_term(rng, lead - distance)
    if large is None or small is None:
        return None
    style = rng.random()
    if style < 0.3:
        addend = value_term(rng, -large.value)
    elif style < 0.6:
        offset = 0
        if rng.random() < 0.5:
            offset = rng.choice([-1, 1]) * Fraction(2) ** (lead_exponent(small.value) - rng.randint(20, 30))
        addend = value_term(rng, offset - small.value)
    elif style < 0.8:
        addend = zero_term(rng)
    else:
        addend = addend_term(rng, lead - distance + rng.randint(-30, 30))
    if addend is None or addend.addend is None:
        return None
    products = [large, small]
    rng.shuffle(products)
    a, b = products[0].pair
    c, d = products[1].pair
    if negate:
        c ^= SIGN
    return [a, b, c, d, addend.addend]


def exact_zero(rng, negate):
    # exact cancellation to zero
    lead = rng.randint(-200, 200)
    style = rng.random()
    if style < 0.15:
        return arrange(rng, [zero_term(rng) for _ in range(3)], negate)
    first = product_term(rng, lead)
    if first is None:
        return None
    if style < 0.5:
        c, d = scaled_pair(rng, *first.pair)
        second = Term(-first.value, (c ^ SIGN, d), float_bits(-first.value))
        return arrange(rng, [first, second, zero_term(rng)], negate)
    if style < 0.75:
        second = zero_term(rng)
    else:
        second = random_term(rng, lead - rng.randint(0, 24))
        if second is None:
            return None
    third = value_term(rng, -first.value - second.value)
    if third is None:
        return None
    return arrange(rng, [first, second, third], negate)


def exact_edge(rng, negate):
    # exact values near 2**-126 and 2**128, of up to 25 significant bits
    lead = rng.randint(-140, -123) if rng.random() < 0.5 else rng.randint(124, 129)
    width = rng.choice([1, 2, 24, 25, rng.randint(1, 25)])
    if rng.random() < 0.3:
        significand = (1 << width) - 1
    else:
        significand = (1 << (width - 1)) | (rng.getrandbits(width - 1) | 1 if width > 1 else 0)
    value = rng.choice([-1, 1]) * significand * Fraction(2) ** (lead - width + 1)
    style = rng.random()
    if style < 0.3:
        terms = [value_term(rng, value), zero_term(rng), zero_term(rng)]
    elif style < 0.65:
        kept = rng.randint(1, min(24, width))
        unit = Fraction(2) ** (lead - kept + 1)
        upper = math.trunc(value / unit) * unit
        terms = [value_term(rng, upper), value_term(rng, value - upper), zero_term(rng)]
    else:
        helper = random_term(rng, lead + rng.randint(0, 24))
        if helper is None:
            return None
        terms = [helper, value_term(rng, value - helper.value), zero_term(rng)]
    if None in terms:
        return None
    return arrange(rng, terms, negate)


EXACT_BUILDERS = [exact_sized, exact_far, exact_zero, exact_edge]
EXACT_WEIGHTS = [5, 2, 1, 2]


def exact_case(rng):
    negate = rng.getrandbits(1)
    round_up_mode = rng.getrandbits(1)
    builder = rng.choices(EXACT_BUILDERS, EXACT_WEIGHTS)[0]
    for _ in range(1000):
        operands = builder(rng, negate)
        if operands is not None:
            return operands, negate, round_up_mode, EXACT
    raise RuntimeError("%s found no operands" % builder.__name__)


def directed_cases():
    one = 0x3F800000
    two = 0x40000000
    half = 0x3F000000
    tiny = 0x00800000
    maxfloat = 0x7F7FFFFF
    cases = []

    # exact cancellation of the two products, addend alone remains
    cases.append([one, one, one, one, 0x00000000, 1, 0])
    cases.append([one, one, one, one, 0x00800001, 1, 0])
    cases.append([0x4B7FFFFF, 0x4B7FFFFF, 0x4B7FFFFF, 0x4B7FFFFF, tiny, 1, 1])
    cases.append([0x7E800000, 0x40000000, 0x7E800000, 0x40000000, 0x80800000, 1, 1])

    # product cancels the addend, the other product far below decides
    cases.append([0x3FC00000, 0x3FC00000, 0x00800001, 0x3F800001, 0xC0100000, 0, 0])
    cases.append([0x3FC00000, 0x3FC00000, 0x00800001, 0x3F800001, 0xC0100000, 1, 1])
    cases.append([0x3FC00000, 0x3FC00000, 0x1F7FFFFF, 0x1F7FFFFF, 0xC0100000, 0, 0])
    cases.append([0x7F000000, 0x3F800000, 0x007FFFFF, 0x3F800000, 0xFF000000, 0, 1])

    # two small terms far below the largest nearly cancel
    # (24929 * 673 * 2**-24 is the midpoint 1 + 2**-24)
    tie_a = 0x46C2C200
    tie_b = 0x38284000
    cases.append([tie_a, tie_b, 0x30000000, 0x30000000, 0xA0800001, 0, 0])
    cases.append([tie_a, tie_b, 0x30000000, 0x30000000, 0xA07FFFFF, 0, 0])
    cases.append([tie_a, tie_b, 0x30000000, 0x30000000, 0xA0800000, 0, 0])
    cases.append([tie_a, tie_b, 0x30000000, 0x30000000, 0x207FFFFF, 1, 0])
    cases.append([0xBF800000, one, 0x30000000, 0x30000000, 0xA0800001, 0, 1])
    cases.append([0xBF800000, one, 0x30000000, 0x30000000, 0xA07FFFFF, 0, 1])
    cases.append([one, one, 0x30000000, 0x30000000, 0xA07FFFFF, 0, 1])
    cases.append([one, one, 0x30000000, 0x30000000, 0xA0800001, 0, 1])

    # 0xbf1f65 * 0xe17959 = 2 * 0x91a332 * 0x93f25f + 1, so a*b - c*d is
    # -2**-47 with the products one binade apart, and an addend about 50
    # columns below a*b's last bit decides the rounding
    assert 0xBF1F65 * 0xE17959 == 2 * 0x91A332 * 0x93F25F + 1
    for exponent in range(50, 59):
        for fraction in (0x000000, 0x400000, 0x7FFFFF):
            for sign in (0, 1):
                e = pack(sign, exponent, fraction)
                cases.append([0x3F91A332, 0x3F93F25F, 0x3FBF1F65, 0x3F617959, e, 1, sign])

    # ties to even
    cases.append([one, one, 0x33800000, one, 0x00000000, 0, 0])
    cases.append([0x3F800001, one, 0x33800000, one, 0x00000000, 0, 0])
    cases.append([one, one, 0x33800000, one, 0x00000000, 1, 0])
    cases.append([one, one, 0x33800000, half, 0x00000000, 0, 0])

    # underflow and overflow edges
    cases.append([tiny, half, 0, 0, 0, 0, 0])
    cases.append([tiny, half, 0, 0, 0, 0, 1])
    cases.append([0x80800000, half, 0, 0, 0, 0, 1])
    cases.append([tiny, 0x3F7FFFFF, 0, 0, 0, 0, 0])
    cases.append([tiny, 0x3F7FFFFF, 0, 0, 0, 0, 1])
    cases.append([tiny, 0x3F7FFFFF, tiny, 0x33800000, 0, 0, 0])
    cases.append([maxfloat, one, maxfloat, 0x33000000, 0, 0, 0])
    cases.append([maxfloat, one, maxfloat, 0x32FFFFFF, 0, 0, 0])
    cases.append([maxfloat, two, 0, 0, 0, 0, 0])
    cases.append([maxfloat, two, 0, 0, 0, 0, 1])
    cases.append([maxfloat, 0xC0000000, 0, 0, 0, 0, 1])
    cases.append([maxfloat, 0xC0000000, 0, 0, 0, 0, 0])
    cases.append([maxfloat, one, maxfloat, one, maxfloat, 0, 1])
    cases.append([maxfloat, 0xBF800000, maxfloat, one, 0xFF7FFFFF, 0, 1])

    # one-product and zero ops
    cases.append([0, 0, 0, 0, 0, 0, 0])
    cases.append([0x80000000, one, 0, 0, 0x80000000, 0, 1])
    cases.append([0x00000001, one, 0x807FFFFF, one, 0, 0, 0])
    cases.append([0x40490FDB, 0x402DF854, 0, 0, 0, 0, 0])

    # exponents far apart in every order
    for big, middle, small in [(200, 100, 1), (1, 100, 200), (100, 1, 200),
                               (200, 1, 100), (1, 200, 100), (100, 200, 1)]:
        for signs in range(8):
            a = pack(signs & 1, big, 0x123457)
            c = pack((signs >> 1) & 1, middle, 0x765433)
            e = pack((signs >> 2) & 1, clamp_exponent(small), 0x0ABCDE)
            cases.append([a, 0x3F800000, c, 0x3F800000, e, signs & 1, (signs >> 1) & 1])

    # inf and NaN operands
    cases.append([0x7F800000, one, 0, 0, 0, 0, 0])
    cases.append([one, one, 0x7FC00000, one, 0, 0, 1])
    cases.append([one, one, 0, 0, 0xFF800000, 1, 0])
    cases.append([0x7F800000, 0, 0, 0, 0, 0, 0])
    cases.append([0x7FC00000, 0, one, one, 0xBF800000, 0, 1])
    cases.append([0xFF800000, one, 0, 0, 0, 0, 0])

    # exact results of every width, in the lowest, middle and top binades:
    # x*(1 + 2**-23) - x*2**-23 leaves x
    for width in range(1, 25):
        fraction = ((1 << (width - 1)) | 1) << (24 - width) & 0x7FFFFF if width > 1 else 0
        for exponent in (1, 2, 64, 127, 150, 253, 254):
            value = pack(width & 1, exponent, fraction)
            for mode in (0, 1):
                cases.append([value, 0x3F800001, value, 0x34000000, 0, 1, mode])

    # a unit, half a unit and less beside an exact result, on both sides
    for base in (one, 0x3FFFFFFF, 0x4B000001, tiny, 0x00FFFFFF, 0x7F000000, maxfloat):
        ulp = ((base >> 23) & 0xFF) - 150
        for step in (0, 1, 2, 3, 30, 60):
            c, d = power_pair(ulp - step)
            for negate in (0, 1):
                for mode in (0, 1):
                    cases.append([base, one, c, d, 0, negate, mode])

    # exact values below 2**-126 flush, alone and after cancellation
    for value in (Fraction(1, 2 ** 130), Fraction(3, 2 ** 140), Fraction(1, 2 ** 127), Fraction(1, 2 ** 149),
                  Fraction(2 ** 24 - 1, 2 ** 150), Fraction(1, 2 ** 126), Fraction(2 ** 23 + 1, 2 ** 149)):
        c = float_bits(value * 2 ** 64)
        d = power(-64)
        rest = float_bits(value - Fraction(1, 2 ** 125))
        for sign in (0, 1):
            for mode in (0, 1):
                cases.append([c ^ sign << 31, d, 0, 0, 0, 0, mode])
                if rest is not None:
                    cases.append([rest ^ sign << 31, one, 0, 0, 0x01000000 ^ sign << 31, 0, mode])

    # exact cancellation to zero
    for mode in (0, 1):
        cases.append([0x40490FDB, 0x402DF854, 0x402DF854, 0x40490FDB, 0x80000000, 1, mode])
        cases.append([0x40490FDB, 0x402DF854, 0xC02DF854, 0x40490FDB, 0x00000000, 0, mode])
        cases.append([0x40490FDB, one, 0, 0, 0xC0490FDB, 0, mode])
        cases.append([0x3FC00000, 0x3FC00000, one, one, 0xC0500000, 0, mode])
        cases.append([0x3FC00000, 0x3FC00000, one, one, 0xBFA00000, 1, mode])
        cases.append([0xBFC00000, 0x3FC00000, 0x80000000, one, 0x40100000, 0, mode])
        cases.append([maxfloat, one, maxfloat, one, 0, 1, mode])
        cases.append([tiny, one, 0x3F800000, tiny, 0x80000000, 1, mode])
        cases.append([one, one, one, one, 0x00000001, 1, mode])
        cases.append([0x80000000, one, 0x80000000, one, 0x80000000, 0, mode])
        cases.append([0x80000000, 0x807FFFFF, 0x00000000, 0xFF7FFFFF, 0x80000001, 1, mode])

    # a product far below the other still leaves the result inexact, past
    # the 73 columns that the window moves it too; an addend that cancels
    # the larger product leaves the smaller one exact
    for distance in (24, 25, 26, 47, 48, 49, 72, 73, 74, 75, 76, 100, 150, 200, 250):
        c, d = power_pair(-distance)
        for negate in (0, 1):
            for mode in (0, 1):
                cases.append([one, one, c, d, 0, negate, mode])
                cases.append([0x3FFFFFFF, one, c | 0x7FFFFF, d, 0, negate, mode])
                cases.append([one, one, c, d, 0xBF800000, negate, mode])
                if distance <= 126:
                    y = power(-distance) | (negate ^ 1) << 31
                    cases.append([one, one, c, d, y, negate, mode])
                    cases.append([one, one, c, d, y + 1, negate, mode])
                if distance <= 76:
                    cases.append([one, one, c, d, power(-distance - 50), negate, mode])

    # results beyond 2**128 saturate when negative in upward mode
    for mode in (0, 1):
        cases.append([0xFF000000, two, 0, 0, 0, 0, mode])
        cases.append([0xFF7FFFFF, one, 0, 0, 0, 0, mode])
        cases.append([maxfloat, 0x3F800001, maxfloat, 0x34000000, 0, 1, mode])
        cases.append([0xFF7FFFFF, 0x3F800001, 0xFF7FFFFF, 0x34000000, 0, 1, mode])
        cases.append([0xFF7FFFFF, one, 0x7F7FFFFF, one, 0xFF7FFFFF, 0, mode])
        cases.append([0x7F7FFFFF, one, 0x7F7FFFFF, one, 0x7F7FFFFF, 1, mode])
    return cases


def is_exact(operands, negate, result):
    """The result equals the exact value: not rounded, flushed or saturated."""
    if fp.has_special(*operands) or fp.is_special(result):
        return False
    return fp.to_fraction(result) == fp.fma2_exact(*operands, negate)


def evaluate(operands, negate, round_up_mode):
    a, b, c, d, e = operands
    result, overflow = fp.fma2(a, b, c, d, e, negate, round_up_mode)
    negative, zero = fp.fma2_early(a, b, c, d, e, negate)
    exact = is_exact(operands, negate, result)
    flags = int(overflow) | int(negative) << 1 | int(zero) << 2 | int(exact) << 3
    return result, flags


def format_line(operands, negate, round_up_mode, category):
    result, flags = evaluate(operands, negate, round_up_mode)
    fields = ["%08x" % value for value in operands]
    fields += ["%x" % (negate | round_up_mode << 1), "%08x" % result, "%x" % flags, "%x" % category]
    return " ".join(fields)


def random_case(rng):
    category = rng.choices(range(len(CATEGORIES)), WEIGHTS)[0]
    operands = [value & 0xFFFFFFFF for value in BUILDERS[CATEGORIES[category]](rng)]
    if rng.random() < 0.5:
        operands = operands[2:4] + operands[0:2] + operands[4:]
    return operands, rng.getrandbits(1), rng.getrandbits(1), category


def chunk(arguments):
    seed, count = arguments
    rng = random.Random(seed)
    exact_rng = random.Random("exact %d" % seed)
    lines = []
    for index in range(count):
        operands, negate, round_up_mode, category = random_case(rng)
        lines.append(format_line(operands, negate, round_up_mode, category))
        # a separate generator, so the mix stays the same for a seed
        if index % EXACT_SPACING == EXACT_SPACING - 1:
            lines.append(format_line(*exact_case(exact_rng)))
    return "\n".join(lines) + "\n" if lines else ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--count", type=int, default=100000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--directed", action="store_true")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    with open(options.out, "w") as output:
        if options.directed:
            for row in directed_cases():
                output.write(format_line(row[:5], row[5], row[6], DIRECTED) + "\n")
        block = 20000
        jobs = []
        remaining = options.count
        index = 0
        while remaining > 0:
            size = min(block, remaining)
            jobs.append((options.seed * 1000003 + index, size))
            remaining -= size
            index += 1
        with multiprocessing.Pool(options.jobs) as pool:
            for text in pool.imap(chunk, jobs):
                output.write(text)


if __name__ == "__main__":
    main()
