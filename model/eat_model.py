# Sprat-EAT reference model

import math
import struct

FP32_NAN = 0x7FC00000
BF16_NAN = 0x7FC0
FP32_INF = 0x7F800000
FP32_ONE = 0x3F800000
FP32_SIGN = 0x80000000
LOG2_E = 0x3FB8AA3B

POSITION_MAX = (1 << 23) - 1
TABLE_END = 64 << 16
TABLE_ROWS = 64
TABLE_WORDS = 512
MAX_EDGES = 256
HEADER_BEATS = 5

NAN, INF, ZERO, FINITE = range(4)


# Number formats

def unpack(bits):
    sign = bits >> 31
    exponent = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF

    # Read zero and subnormal operands as a zero of their sign
    if exponent == 0:
        return ZERO, sign, 0, 0
    if exponent == 0xFF:
        if fraction:
            return NAN, 0, 0, 0
        return INF, sign, 0, 0
    return FINITE, sign, fraction | 0x800000, exponent - 150


def infinity(sign, precision=24):
    if precision == 8:
        return (sign << 15) | 0x7F80
    return (sign << 31) | FP32_INF


def zero(sign, precision=24):
    if precision == 8:
        return sign << 15
    return sign << 31


def pack_rounded(sign, mantissa, exponent, precision=24):
    # Round sign * mantissa * 2^exponent to nearest even at the given width
    width = mantissa.bit_length()
    if width > precision:
        shift = width - precision
        kept = mantissa >> shift
        rest = mantissa & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and kept & 1):
            kept += 1
        if kept >> precision:
            kept >>= 1
            shift += 1
        exponent += shift
    else:
        kept = mantissa << (precision - width)
        exponent -= precision - width

    # Flush below 2^-126 and saturate to infinity at 2^128
    unbiased = exponent + precision - 1
    if unbiased < -126:
        return zero(sign, precision)
    if unbiased > 127:
        return infinity(sign, precision)

    fraction = kept - (1 << (precision - 1))
    biased = unbiased + 127
    if precision == 8:
        return (sign << 15) | (biased << 7) | fraction
    return (sign << 31) | (biased << 23) | fraction


def pack_ratio(sign, numerator, denominator, precision=24):
    # Keep two guard bits and a sticky bit, then round once
    shift = max(0, precision + 2 - (numerator.bit_length() - denominator.bit_length()) + 1)
    quotient, remainder = divmod(numerator << shift, denominator)
    mantissa = (quotient << 1) | (1 if remainder else 0)
    return pack_rounded(sign, mantissa, -shift - 1, precision)


def fp32_from_float(value):
    if math.isnan(value):
        return FP32_NAN
    sign = 1 if math.copysign(1.0, value) < 0 else 0
    if math.isinf(value):
        return infinity(sign)
    if value == 0:
        return zero(sign)
    numerator, denominator = abs(value).as_integer_ratio()
    return pack_ratio(sign, numerator, denominator)


def bf16_from_float(value):
    return fp32_to_bf16(fp32_from_float(value))


def float_from_fp32(bits):
    return struct.unpack("<f", struct.pack("<I", bits))[0]


def float_from_bf16(bits):
    return float_from_fp32(bits << 16)


def bf16_to_fp32(bits):
    return (bits & 0xFFFF) << 16


def is_nan(bits):
    return unpack(bits)[0] == NAN


def fp32_add(a, b):
    kind_a, sign_a, mant_a, exp_a = unpack(a)
    kind_b, sign_b, mant_b, exp_b = unpack(b)

    # Handle NaN and infinity
    if kind_a == NAN or kind_b == NAN:
        return FP32_NAN
    if kind_a == INF and kind_b == INF:
        return infinity(sign_a) if sign_a == sign_b else FP32_NAN
    if kind_a == INF:
        return infinity(sign_a)
    if kind_b == INF:
        return infinity(sign_b)

    # Handle zeros
    if kind_a == ZERO and kind_b == ZERO:
        return zero(sign_a & sign_b)
    if kind_a == ZERO:
        return pack_rounded(sign_b, mant_b, exp_b)
    if kind_b == ZERO:
        return pack_rounded(sign_a, mant_a, exp_a)

    # Add exactly at the smaller exponent
    exponent = min(exp_a, exp_b)
    signed_a = (mant_a << (exp_a - exponent)) * (-1 if sign_a else 1)
    signed_b = (mant_b << (exp_b - exponent)) * (-1 if sign_b else 1)
    total = signed_a + signed_b
    if total == 0:
        return zero(0)
    return pack_rounded(1 if total < 0 else 0, abs(total), exponent)


def fp32_sub(a, b):
    return fp32_add(a, b ^ FP32_SIGN)


def fp32_mul(a, b):
    kind_a, sign_a, mant_a, exp_a = unpack(a)
    kind_b, sign_b, mant_b, exp_b = unpack(b)
    sign = sign_a ^ sign_b

    if kind_a == NAN or kind_b == NAN:
        return FP32_NAN
    if kind_a == INF or kind_b == INF:
        if kind_a == ZERO or kind_b == ZERO:
            return FP32_NAN
        return infinity(sign)
    if kind_a == ZERO or kind_b == ZERO:
        return zero(sign)
    return pack_rounded(sign, mant_a * mant_b, exp_a + exp_b)


def fp32_reciprocal(a):
    kind, sign, mantissa, exponent = unpack(a)

    if kind == NAN:
        return FP32_NAN
    if kind == ZERO:
        return infinity(sign)
    if kind == INF:
        return zero(sign)

    # Form 1 / (mantissa * 2^exponent) as a ratio of integers
    if exponent < 0:
        return pack_ratio(sign, 1 << -exponent, mantissa)
    return pack_ratio(sign, 1, mantissa << exponent)


def fp32_to_bf16(a):
    kind, sign, mantissa, exponent = unpack(a)

    if kind == NAN:
        return BF16_NAN
    if kind == INF:
        return infinity(sign, 8)
    if kind == ZERO:
        return zero(sign, 8)
    return pack_rounded(sign, mantissa, exponent, 8)


def fp32_greater(a, b):
    return float_from_fp32(a) > float_from_fp32(b)


def fp32_exact(integer, exponent):
    if integer == 0:
        return 0
    return pack_rounded(0, integer, exponent)


# Interpolation tables

def cosine_table():
    table = [math.floor(65536 * 0.5 * (1 + math.cos(math.pi * i / 64)) + 0.5) for i in range(65)]
    table[64] = 0
    return table


def exp_table():
    table = [math.floor(2 ** 23 * 2 ** (i / 64) + 0.5) for i in range(65)]
    table[64] = 1 << 24
    return table


COSINE_TABLE = cosine_table()
EXP_TABLE = exp_table()


# Dot product

def dot_product(query, key):
    products = [fp32_mul(bf16_to_fp32(q), bf16_to_fp32(k)) for q, k in zip(query, key)]

    # Sum in the fixed balanced tree
    level = products
    while len(level) > 1:
        level = [fp32_add(level[2 * i], level[2 * i + 1]) for i in range(len(level) // 2)]
    return level[0]


# Position, bin and fraction

def position(distance, bin_shift):
    kind, sign, mantissa, exponent = unpack(distance)

    if kind == NAN:
        return POSITION_MAX
    if kind == INF:
        return 0 if sign else POSITION_MAX
    if kind == ZERO or sign:
        return 0

    # Take the floor of d * 2^(b+16) on the exact value
    shift = exponent + bin_shift + 16
    if shift >= 0:
        pos = mantissa << shift
    else:
        pos = mantissa >> -shift
    return min(pos, POSITION_MAX)


def bin_and_fraction(pos):
    if pos >= TABLE_END:
        return TABLE_ROWS - 1, FP32_ONE
    return (pos >> 16) & 0x3F, fp32_exact(pos & 0xFFFF, -16)


# Cosine cutoff

def cutoff(pos, cutoff_scale):
    u = (pos * cutoff_scale) >> 16
    if u >= 1 << 16:
        return 0
    index = u >> 10
    step = u & 0x3FF

    # Interpolate with an arithmetic shift, which rounds down
    low = COSINE_TABLE[index]
    high = COSINE_TABLE[index + 1]
    factor = low + (((high - low) * step) >> 10)
    return fp32_exact(factor, -16)


# Score and maximum

def score(dot, cut):
    return fp32_mul(dot, cut)


def update_maximum(maximum, value):
    if is_nan(value):
        return value
    if not is_nan(maximum) and fp32_greater(value, maximum):
        return value
    return maximum


# Exponential

def exp2(t):
    kind, sign, mantissa, exponent = unpack(t)

    if kind == NAN:
        return FP32_NAN
    if kind == INF:
        return 0 if sign else FP32_INF
    if kind == ZERO:
        return FP32_ONE

    # Split t into its floor and a 16-bit fraction
    signed = -mantissa if sign else mantissa
    if exponent >= 0:
        whole = signed << exponent
        fraction = 0
    else:
        whole = signed >> -exponent
        remainder = signed - (whole << -exponent)
        fraction = (remainder << 16) >> -exponent

    # Interpolate the mantissa from table E
    index = fraction >> 10
    step = fraction & 0x3FF
    low = EXP_TABLE[index]
    high = EXP_TABLE[index + 1]
    mantissa = low + (((high - low) * step) >> 10)

    biased = whole + 127
    if biased <= 0:
        return 0
    if biased >= 255:
        return FP32_INF
    return (biased << 23) | (mantissa - (1 << 23))


def weight(value, maximum):
    x = fp32_sub(value, maximum)
    t = fp32_mul(x, LOG2_E)
    return exp2(t)


# Radial filter and channels

def table_row(table, row):
    words = table[8 * row:8 * row + 8]
    if any(word is None for word in words):
        raise ValueError(f"radial table row {row} is read but not loaded")
    halves = []
    for word in words:
        halves.append(word & 0xFFFF)
        halves.append((word >> 16) & 0xFFFF)
    return halves[0:8], halves[8:16]


def filters(gains, slopes, fraction):
    result = []
    for gain, slope in zip(gains, slopes):
        product = fp32_mul(bf16_to_fp32(slope), fraction)
        result.append(fp32_add(bf16_to_fp32(gain), product))
    return result


def channel_filter(channel):
    if channel < 4:
        return channel
    return 4 + (channel - 4) // 3


def split_row(row):
    return [(row >> (16 * i)) & 0xFFFF for i in range(16)]


def join_row(elements):
    row = 0
    for i, element in enumerate(elements):
        row |= (element & 0xFFFF) << (16 * i)
    return row


# One destination

def destination(query, edges, memory, table, bin_shift, cutoff_scale, rows_used=None):
    if not edges:
        return 0

    # Fetch rows and place the edges
    keys = []
    values = []
    positions = []
    for source, distance in edges:
        if (source, 0) not in memory or (source, 1) not in memory:
            raise ValueError(f"atom {source} is read but not filled")
        keys.append(split_row(memory[(source, 0)]))
        values.append(split_row(memory[(source, 1)]))
        positions.append(position(distance, bin_shift))

    # Run pass 1
    scores = []
    maximum = infinity(1)
    for key, pos in zip(keys, positions):
        dot = dot_product(query, key)
        value = score(dot, cutoff(pos, cutoff_scale))
        scores.append(value)
        maximum = update_maximum(maximum, value)

    # Run pass 2
    total = 0
    accumulators = [0] * 16
    for value_row, pos, value in zip(values, positions, scores):
        e = weight(value, maximum)
        total = fp32_add(total, e)

        row, fraction = bin_and_fraction(pos)
        if rows_used is not None:
            rows_used.add(row)
        gains, slopes = table_row(table, row)
        scales = [fp32_mul(e, f) for f in filters(gains, slopes, fraction)]

        for c in range(16):
            product = fp32_mul(scales[channel_filter(c)], bf16_to_fp32(value_row[c]))
            accumulators[c] = fp32_add(accumulators[c], product)

    # Normalize and round to BF16
    reciprocal = fp32_reciprocal(total)
    result = [fp32_to_bf16(fp32_mul(acc, reciprocal)) for acc in accumulators]
    return join_row(result)


# Dispatcher framing

def judge(beats):
    # Check header length, count and edges received
    header = beats[:HEADER_BEATS]
    edge_beats = beats[HEADER_BEATS:]
    if len(header) < HEADER_BEATS:
        return ("drop", "short header")
    count = (header[0] >> 16) & 0x1FF
    if count > MAX_EDGES:
        return ("drop", "count above 256")
    if len(edge_beats) != count:
        return ("drop", "count unequal to edges")

    index = header[0] & 0x3FF
    query = []
    for beat in header[1:]:
        query.extend((beat >> (16 * k)) & 0xFFFF for k in range(4))
    edges = [(beat & 0x3FF, (beat >> 32) & 0xFFFFFFFF) for beat in edge_beats]
    return ("keep", index, query, edges)


def frame(beats):
    # Start outside a destination, as after a core reset
    items = []
    current = None
    discarding = False
    for first, last, data in beats:
        if first:
            if current is not None:
                items.append(("drop", "cut by edge_first"))
            current = []
            discarding = False
        elif current is None:
            if not discarding:
                items.append(("discard", "beats outside a destination"))
                discarding = True
            continue

        current.append(data)
        if last:
            items.append(judge(current))
            current = None

    if current is not None:
        raise ValueError("edge stream ends inside a destination")
    return items


def decode_config(bin_shift_word, cutoff_scale_word):
    bin_shift = bin_shift_word & 0x1F
    if bin_shift & 0x10:
        bin_shift -= 0x20
    return bin_shift, cutoff_scale_word & 0xFFFF


# Whole stream

class StreamResult:
    def __init__(self, updates, drops, discards, rows_used):
        self.updates = updates
        self.drops = drops
        self.dropped = len(drops)
        self.discards = discards
        self.frame_errors = len(drops) + discards
        self.rows_used = rows_used


def run_stream(fills, table, config, beats):
    memory = {}
    for atom, is_value, data in fills:
        memory[(atom & 0x3FF, is_value & 1)] = data

    bin_shift, cutoff_scale = decode_config(*config)
    updates = []
    drops = []
    discards = 0
    rows_used = set()
    for item in frame(beats):
        if item[0] == "drop":
            drops.append(item[1])
            continue
        if item[0] == "discard":
            discards += 1
            continue
        _, index, query, edges = item
        data = destination(query, edges, memory, table, bin_shift, cutoff_scale, rows_used)
        updates.append((index, data))
    return StreamResult(updates, drops, discards, rows_used)
