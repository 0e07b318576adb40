# Bit-exact arithmetic of the specification's rounding rule

import math
from fractions import Fraction

NAN32 = 0x7FC00000
NAN16 = 0x7FC0
ONE32 = 0x3F800000


def classify(bits, width=32):
    # Return (kind, sign, value) with exponent-0 operands read as zero
    if width == 16:
        bits <<= 16
    sign = bits >> 31
    exponent = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF
    if exponent == 0xFF:
        return ("nan" if fraction else "inf"), sign, None
    if exponent == 0:
        return "zero", sign, Fraction(0)
    return "num", sign, Fraction((1 << 23) | fraction) * Fraction(2) ** (exponent - 150)


def signed_zero(sign, width=32):
    return sign << (width - 1)


def infinity(sign, width=32):
    return (sign << 31 | 0x7F800000) >> (32 - width)


def encode(sign, magnitude, width=32):
    # Round a positive exact value to nearest even, then flush or saturate
    precision = 24 if width == 32 else 8
    exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    if Fraction(2) ** exponent > magnitude:
        exponent -= 1
    scaled = magnitude / Fraction(2) ** (exponent - precision + 1)
    kept = math.floor(scaled)
    rest = scaled - kept
    if rest > Fraction(1, 2) or (rest == Fraction(1, 2) and kept & 1):
        kept += 1
    if kept == 1 << precision:
        kept >>= 1
        exponent += 1
    if exponent < -126:
        return signed_zero(sign, width)
    if exponent > 127:
        return infinity(sign, width)
    bits = (sign << 31) | ((exponent + 127) << 23) | ((kept - (1 << (precision - 1))) << (24 - precision))
    return bits >> (32 - width)


def fp_add(a, b):
    kind_a, sign_a, value_a = classify(a)
    kind_b, sign_b, value_b = classify(b)
    if "nan" in (kind_a, kind_b):
        return NAN32
    if kind_a == "inf" and kind_b == "inf":
        return infinity(sign_a) if sign_a == sign_b else NAN32
    if kind_a == "inf":
        return infinity(sign_a)
    if kind_b == "inf":
        return infinity(sign_b)
    total = (-value_a if sign_a else value_a) + (-value_b if sign_b else value_b)
    if total == 0:
        return signed_zero(sign_a & sign_b)
    return encode(1 if total < 0 else 0, abs(total))


def fp_mul(a, b, b_width=32):
    kind_a, sign_a, value_a = classify(a)
    kind_b, sign_b, value_b = classify(b, b_width)
    sign = sign_a ^ sign_b
    if "nan" in (kind_a, kind_b):
        return NAN32
    if "inf" in (kind_a, kind_b):
        if "zero" in (kind_a, kind_b):
            return NAN32
        return infinity(sign)
    if "zero" in (kind_a, kind_b):
        return signed_zero(sign)
    return encode(sign, value_a * value_b)


def fp_mul_narrow(a, b):
    return fp_mul(a, b, 16)


def bf16_round(value):
    kind, sign, magnitude = classify(value)
    if kind == "nan":
        return NAN16
    if kind == "inf":
        return infinity(sign, 16)
    if kind == "zero":
        return signed_zero(sign, 16)
    return encode(sign, magnitude, 16)


def fp_max_take(current, candidate):
    kind_c, sign_c, value_c = classify(current)
    kind_s, sign_s, value_s = classify(candidate)
    if kind_s == "nan":
        return 1
    if kind_c == "nan":
        return 0

    def ordered(kind, sign, value):
        if kind == "inf":
            return -math.inf if sign else math.inf
        return -value if sign else value

    return 1 if ordered(kind_s, sign_s, value_s) > ordered(kind_c, sign_c, value_c) else 0


def reciprocal(divisor):
    kind, sign, value = classify(divisor)
    if kind == "nan":
        return NAN32
    if kind == "zero":
        return infinity(sign)
    if kind == "inf":
        return signed_zero(sign)
    return encode(sign, 1 / value)


def cosine_table():
    table = [math.floor(65536 * 0.5 * (1 + math.cos(math.pi * i / 64)) + 0.5) for i in range(65)]
    table[64] = 0
    return table


def exp_table():
    table = [math.floor(2 ** 23 * 2 ** (i / 64) + 0.5) for i in range(65)]
    table[64] = 1 << 24
    return table


COSINE = cosine_table()
EXPONENTIAL = exp_table()


def exact32(value):
    # An exactly representable non-negative value
    if value == 0:
        return 0
    bits = encode(0, Fraction(value))
    assert classify(bits)[2] == value
    return bits


def position(distance, bin_shift, cutoff_scale):
    kind, sign, value = classify(distance)
    limit = (1 << 23) - 1
    if kind == "nan" or (kind == "inf" and not sign):
        pos = limit
    elif kind in ("zero", "inf") or sign:
        pos = 0
    else:
        pos = min(math.floor(value * Fraction(2) ** (bin_shift + 16)), limit)

    if pos >= 64 << 16:
        bin_index, fraction = 63, ONE32
    else:
        bin_index, fraction = (pos >> 16) & 63, exact32(Fraction(pos & 0xFFFF, 1 << 16))

    u = (pos * cutoff_scale) >> 16
    if u >= 1 << 16:
        cutoff = 0
    else:
        index, step = u >> 10, u & 0x3FF
        factor = COSINE[index] + (((COSINE[index + 1] - COSINE[index]) * step) >> 10)
        cutoff = exact32(Fraction(factor, 1 << 16))
    return bin_index, fraction, cutoff


def exp2(t):
    kind, sign, value = classify(t)
    if kind == "nan":
        return NAN32
    if kind == "inf":
        return 0 if sign else 0x7F800000
    if sign:
        value = -value
    whole = math.floor(value)
    part = math.floor((value - whole) * (1 << 16))
    index, step = part >> 10, part & 0x3FF
    mantissa = EXPONENTIAL[index] + (((EXPONENTIAL[index + 1] - EXPONENTIAL[index]) * step) >> 10)
    biased = whole + 127
    if biased <= 0:
        return 0
    if biased >= 255:
        return 0x7F800000
    return (biased << 23) | (mantissa - (1 << 23))


LOG2_E = 0x3FB8AA3B


def weight(score, maximum, distance, bin_shift, row):
    # Return e and the eight scales of one pass-2 edge
    x = fp_add(score, maximum ^ 0x80000000)
    t = fp_mul(x, LOG2_E)
    e = exp2(t)
    _, fraction, _ = position(distance, bin_shift, 0)
    scales = []
    for k in range(8):
        gain = (row >> (16 * k)) & 0xFFFF
        slope = (row >> (128 + 16 * k)) & 0xFFFF
        product = fp_mul_narrow(fraction, slope)
        filtered = fp_add(gain << 16, product)
        scales.append(fp_mul(e, filtered))
    return e, scales


def tail(empty, total, accumulators):
    # Return the 16 BF16 channels and the non-finite flag
    if empty:
        return 0, 0
    r = reciprocal(total)
    data = 0
    nonfinite = 0
    for c, acc in enumerate(accumulators):
        y = bf16_round(fp_mul(acc, r))
        if (y >> 7) & 0xFF == 0xFF:
            nonfinite = 1
        data |= y << (16 * c)
    return data, nonfinite
