"""Exact reference of the tile's fused FP32 operation.

result = round(a*b + s*c*d + e) with one rounding of the exact value, where
s is -1 for a negated second product. Values are handled as Fraction so the
sum is exact for every finite input.
"""

from fractions import Fraction

SIGNIFICAND_BITS = 24
EXPONENT_BIAS = 127
MIN_NORMAL = Fraction(1, 2 ** 126)
OVERFLOW_LIMIT = Fraction(2 ** 128)

POSITIVE_ZERO = 0x00000000
NEGATIVE_ZERO = 0x80000000
POSITIVE_INFINITY = 0x7F800000
NEGATIVE_INFINITY = 0xFF800000
SMALLEST_NORMAL = 0x00800000
NEGATIVE_MAXFLOAT = 0xFF7FFFFF

# result of an op with an infinity or NaN operand, flagged by out_overflow
SPECIAL_RESULT = 0x7FC00000


def exponent_field(bits):
    return (bits >> 23) & 0xFF


def sign_bit(bits):
    return (bits >> 31) & 1


def is_special(bits):
    return exponent_field(bits) == 0xFF


def ftz(bits):
    """Flush a denormal input to zero, keeping its sign."""
    bits &= 0xFFFFFFFF
    if exponent_field(bits) == 0:
        return bits & 0x80000000
    return bits


def to_fraction(bits):
    """Exact value of a finite FP32 bit pattern (denormals included)."""
    bits &= 0xFFFFFFFF
    exponent = exponent_field(bits)
    fraction = bits & 0x7FFFFF
    if exponent == 0xFF:
        raise ValueError("infinity or NaN has no exact value")
    if exponent == 0:
        magnitude = Fraction(fraction, 2 ** 149)
    else:
        magnitude = Fraction(fraction | 0x800000) * Fraction(2) ** (exponent - 150)
    return -magnitude if sign_bit(bits) else magnitude


def input_value(bits):
    """Value an operand takes inside the unit: denormals flushed to zero."""
    return to_fraction(ftz(bits))


def _binade(magnitude):
    """Return e with 2**e <= magnitude < 2**(e+1) for a positive Fraction."""
    e = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    if Fraction(2) ** e > magnitude:
        e -= 1
    elif Fraction(2) ** (e + 1) <= magnitude:
        e += 1
    return e


def _round_significand(value, nearest_even):
    """Round a nonzero value to 24 bits with unbounded exponent.

    Returns (negative, significand, e) with significand in [2**23, 2**24)
    and the rounded value equal to +-significand * 2**(e - 23).
    """
    negative = value < 0
    magnitude = -value if negative else value
    e = _binade(magnitude)
    scaled = magnitude / Fraction(2) ** (e - (SIGNIFICAND_BITS - 1))
    significand = scaled.numerator // scaled.denominator
    remainder = scaled - significand
    if nearest_even:
        half = Fraction(1, 2)
        if remainder > half or (remainder == half and significand & 1):
            significand += 1
    elif remainder and not negative:
        significand += 1
    if significand == 1 << SIGNIFICAND_BITS:
        significand >>= 1
        e += 1
    return negative, significand, e


def _pack(negative, significand, e):
    return (negative << 31) | ((e + EXPONENT_BIAS) << 23) | (significand & 0x7FFFFF)


def round_nearest_even(value):
    """Round an exact value as the unit does with in_round_up = 0.

    Returns (bits, overflow).
    """
    value = Fraction(value)
    if value == 0:
        return POSITIVE_ZERO, False
    negative, significand, e = _round_significand(value, True)
    biased = e + EXPONENT_BIAS
    if biased >= 0xFF:
        return (NEGATIVE_INFINITY if negative else POSITIVE_INFINITY), True
    if biased <= 0:
        return (NEGATIVE_ZERO if negative else POSITIVE_ZERO), False
    return _pack(negative, significand, e), False


def round_up(value):
    """Round an exact value as the unit does with in_round_up = 1.

    Returns (bits, overflow).
    """
    value = Fraction(value)
    if value == 0:
        return POSITIVE_ZERO, False
    negative, significand, e = _round_significand(value, False)
    biased = e + EXPONENT_BIAS
    if biased >= 0xFF:
        if negative:
            return NEGATIVE_MAXFLOAT, False
        return POSITIVE_INFINITY, True
    if biased <= 0:
        return (NEGATIVE_ZERO if negative else SMALLEST_NORMAL), False
    return _pack(negative, significand, e), False


def has_special(*operands):
    return any(is_special(bits) for bits in operands)


def fma2_exact(a, b, c, d, e, negate):
    """Exact value of a*b +- c*d + e after input flushing, as a Fraction."""
    second = input_value(c) * input_value(d)
    if negate:
        second = -second
    return input_value(a) * input_value(b) + second + input_value(e)


def fma2(a, b, c, d, e, negate, round_up_mode):
    """Bit pattern and overflow flag of one op of the fused unit."""
    if has_special(a, b, c, d, e):
        return SPECIAL_RESULT, True
    value = fma2_exact(a, b, c, d, e, negate)
    if round_up_mode:
        return round_up(value)
    return round_nearest_even(value)


def fma2_early(a, b, c, d, e, negate):
    """Sign and zero flags of the exact value, as seen on early_negative and
    early_zero. Both are 0 for an op with an infinity or NaN operand."""
    if has_special(a, b, c, d, e):
        return False, False
    value = fma2_exact(a, b, c, d, e, negate)
    return value < 0, value == 0
