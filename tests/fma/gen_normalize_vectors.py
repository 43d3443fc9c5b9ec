#!/usr/bin/env python3
"""Row pairs for the adder and normalizer alone, with their expected outputs.

Each line holds hexadecimal fields:
sum_row carry_row exponent_upper exponent_lower magnitude flags significand
round_bit sticky exponent
where flags is negative | zero << 1 and the exponents are 12-bit patterns.
"""

import argparse
import random

WIDTH = 175
MASK = (1 << WIDTH) - 1


def window_value(rng):
    style = rng.random()
    if style < 0.3:
        lead = rng.randint(0, 171)
        value = (1 << lead) | rng.getrandbits(lead) if lead else 1
    elif style < 0.5:
        # powers of two and their neighbours
        value = (1 << rng.randint(0, 171)) + rng.choice([-1, 0, 0, 0, 1])
    elif style < 0.7:
        # long runs of ones or zeros below the leading one
        lead = rng.randint(1, 171)
        run = rng.randint(1, lead)
        value = (1 << lead) + rng.choice([(1 << run) - 1, 0, ((1 << run) - 1) << (lead - run)])
        value = min(value, (1 << 172) - 1)
    elif style < 0.75:
        value = rng.randint(0, 3)
    else:
        lead = rng.randint(0, 171)
        value = rng.getrandbits(lead + 1)
    value = min(value, (1 << 172) - 1)
    return -value if rng.random() < 0.5 else value


def split(rng, value):
    """Two rows whose sum as signed numbers is value - 1, without overflow."""
    style = rng.random()
    if style < 0.4:
        first = rng.randint(-(1 << 173), (1 << 173) - 1)
    elif style < 0.7:
        first = rng.randint(-(1 << rng.randint(1, 173)), (1 << rng.randint(1, 173)))
    else:
        # rows with equal runs, like the tree's outputs above the products
        run = rng.randint(1, 173)
        first = rng.choice([-(1 << run), (1 << run) - 1, rng.getrandbits(run)])
    second = value - 1 - first
    return first & MASK, second & MASK


def expected(value, upper, lower):
    negative = value < 0
    magnitude = abs(value)
    if magnitude == 0:
        return magnitude, int(negative) | 2, None
    lead = magnitude.bit_length() - 1
    if lead >= 24:
        significand = magnitude >> (lead - 23)
        round_bit = (magnitude >> (lead - 24)) & 1
        sticky = int(magnitude & ((1 << (lead - 24)) - 1) != 0)
    else:
        significand = magnitude << (23 - lead)
        round_bit = 0
        sticky = 0
    exponent = lead + (lower if lead <= 70 else upper)
    return magnitude, int(negative), (significand, round_bit, sticky, exponent)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--count", type=int, default=200000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()
    rng = random.Random(options.seed)
    with open(options.out, "w") as output:
        for _ in range(options.count):
            value = window_value(rng)
            first, second = split(rng, value)
            upper = rng.randint(-300, 240)
            lower = upper - rng.choice([0, rng.randint(1, 440)])
            magnitude, flags, normal = expected(value, upper, lower)
            if normal is None:
                normal = (0, 0, 0, 0)
                flags |= 4
            significand, round_bit, sticky, exponent = normal
            output.write("%x %x %x %x %x %x %x %x %x %x\n" % (
                first, second, upper & 0xFFF, lower & 0xFFF, magnitude, flags,
                significand, round_bit, sticky, exponent & 0xFFF))


if __name__ == "__main__":
    main()
