#!/usr/bin/env python3
# Unit test vector generator

import random
import sys
from pathlib import Path

import fp_reference as ref

ROOT = Path(__file__).resolve().parents[2]
OUT = ROOT / "build" / "units"

SPECIALS = [
    0x00000000, 0x80000000,                      # zeros
    0x00000001, 0x807FFFFF, 0x00400000,          # subnormals
    0x7F800000, 0xFF800000,                      # infinities
    0x7FC00000, 0xFFC00000, 0x7F800001, 0xFFBFFFFF,  # NaNs
    0x00800000, 0x80800000, 0x00FFFFFF,          # smallest normals
    0x7F7FFFFF, 0xFF7FFFFF, 0x7F000000,          # largest normals
    0x3F800000, 0xBF800000, 0x3F7FFFFF, 0x3FFFFFFF, 0x40000000,
]


def sparse_fraction(rng):
    # Keep a random number of leading fraction bits so that ties occur
    fraction = rng.getrandbits(23)
    keep = rng.randint(0, 23)
    return fraction & ~((1 << (23 - keep)) - 1) & 0x7FFFFF


def number(rng, sign=None, exponent=None, sparse=False):
    if sign is None:
        sign = rng.getrandbits(1)
    if exponent is None:
        exponent = rng.randint(1, 254)
    fraction = sparse_fraction(rng) if sparse else rng.getrandbits(23)
    return (sign << 31) | (exponent << 23) | fraction


def operand(rng):
    choice = rng.random()
    if choice < 0.08:
        return rng.choice(SPECIALS)
    if choice < 0.25:
        return rng.getrandbits(32)
    return number(rng, sparse=rng.random() < 0.5)


def clamp_exponent(value):
    return max(1, min(254, value))


def add_pairs(rng, count):
    pairs = [(x, y) for x in SPECIALS for y in SPECIALS]
    while len(pairs) < count:
        style = rng.randrange(7)
        if style == 0:
            pairs.append((operand(rng), operand(rng)))
            continue
        a = number(rng, sparse=rng.random() < 0.5)
        ea = (a >> 23) & 0xFF
        if style == 1:
            # Exact cancellation and near cancellation
            b = a ^ 0x80000000
            if rng.random() < 0.7:
                b = (b & 0xFF800000) | ((b + rng.randint(-3, 3)) & 0x7FFFFF)
        elif style == 2:
            # Exponent distances around the guard and sticky bits
            distance = rng.randint(0, 30)
            b = number(rng, exponent=clamp_exponent(ea - distance), sparse=rng.random() < 0.7)
        elif style == 3:
            # Near the overflow boundary
            a = number(rng, sign=0, exponent=rng.randint(250, 254), sparse=rng.random() < 0.5)
            b = number(rng, sign=rng.getrandbits(1) & (rng.random() < 0.2), exponent=rng.randint(225, 254),
                       sparse=rng.random() < 0.5)
        elif style == 4:
            # Near the underflow boundary, with signs that cancel
            a = number(rng, exponent=rng.randint(1, 4))
            b = number(rng, sign=(a >> 31) ^ 1, exponent=rng.randint(1, 4))
        elif style == 5:
            # Subnormal and zero operands read as zero
            b = rng.choice([0x00000000, 0x80000000, rng.getrandbits(23), 0x80000000 | rng.getrandbits(23)])
        else:
            b = number(rng, exponent=ea, sparse=rng.random() < 0.5)
        if rng.getrandbits(1):
            a, b = b, a
        pairs.append((a, b))
    return pairs


def multiply_pairs(rng, count, narrow):
    pairs = []
    for x in SPECIALS:
        for y in SPECIALS:
            pairs.append((x, y >> 16 if narrow else y))
    while len(pairs) < count:
        style = rng.randrange(5)
        a = number(rng, sparse=rng.random() < 0.5)
        if style == 0:
            b = operand(rng)
        elif style == 1:
            # Products around 2^-126 and 2^128
            target = rng.choice([127 - 1, 127, 127 + 1, 381, 382, 383])
            ea = rng.randint(max(1, target - 254), min(254, target - 1))
            a = number(rng, exponent=ea)
            b = number(rng, exponent=clamp_exponent(target - ea))
        elif style == 2:
            # Products that round up to the next power of two
            significand = rng.randint(1 << 23, (1 << 24) - 1)
            other = min((1 << 24) - 1, ((1 << 47) + significand - 1) // significand)
            if narrow:
                other = min(255, ((1 << 31) + significand - 1) // significand) << 16
            exponent_a = rng.randint(1, 254)
            exponent_b = clamp_exponent(rng.choice([126, 127, 128, 253, 254, 255, 383]) - exponent_a)
            a = (rng.getrandbits(1) << 31) | (exponent_a << 23) | (significand & 0x7FFFFF)
            b = (rng.getrandbits(1) << 31) | (exponent_b << 23) | (other & 0x7FFFFF)
        elif style == 3:
            b = number(rng, sparse=True)
            a = number(rng, sparse=True)
        else:
            b = rng.getrandbits(32)
        if narrow:
            b = (b >> 16) & 0xFFFF
        pairs.append((a, b))
    return pairs


def write(name, lines):
    OUT.mkdir(parents=True, exist_ok=True)
    path = OUT / f"{name}.hex"
    path.write_text("\n".join(lines) + "\n")
    print(f"make_vectors: {name}, {len(lines)} vectors")


def make_add(rng, count):
    write("eat_fp_add", [f"{a:08x} {b:08x} {ref.fp_add(a, b):08x}" for a, b in add_pairs(rng, count)])


def make_mul(rng, count):
    write("eat_fp_mul", [f"{a:08x} {b:08x} {ref.fp_mul(a, b):08x}" for a, b in multiply_pairs(rng, count, False)])


def make_mul_narrow(rng, count):
    write("eat_fp_mul_narrow",
          [f"{a:08x} {b:04x} {ref.fp_mul_narrow(a, b):08x}" for a, b in multiply_pairs(rng, count, True)])


def make_bf16_round(rng, count):
    values = list(SPECIALS)
    while len(values) < count:
        style = rng.randrange(4)
        if style == 0:
            values.append(rng.getrandbits(32))
        elif style == 1:
            # Exact ties in the discarded half
            values.append((rng.getrandbits(16) << 16) | 0x8000)
        elif style == 2:
            values.append((number(rng, exponent=rng.choice([1, 2, 253, 254])) & 0xFFFF0000)
                          | rng.choice([0x7FFF, 0x8000, 0x8001, 0xFFFF, 0]))
        else:
            values.append(number(rng))
    write("eat_bf16_round", [f"{v:08x} {ref.bf16_round(v):04x}" for v in values])


def make_fp_max(rng, count):
    pairs = [(x, y) for x in SPECIALS for y in SPECIALS]
    while len(pairs) < count:
        a = operand(rng)
        style = rng.randrange(3)
        if style == 0:
            b = operand(rng)
        elif style == 1:
            b = (a & 0xFF800000) | ((a + rng.randint(-2, 2)) & 0x7FFFFF)
        else:
            b = a ^ (rng.getrandbits(1) << 31)
        pairs.append((a, b))
    write("eat_fp_max", [f"{a:08x} {b:08x} {ref.fp_max_take(a, b):x}" for a, b in pairs])


def make_reciprocal(rng, count):
    values = list(SPECIALS) + [0x7E800000, 0x7E800001, 0x7E7FFFFF, 0x7F000000, 0x00800001, 0x3FC00000]
    while len(values) < count:
        style = rng.randrange(3)
        if style == 0:
            values.append(number(rng))
        elif style == 1:
            values.append(number(rng, exponent=rng.choice([1, 2, 252, 253, 254]), sparse=True))
        else:
            values.append(operand(rng))
    write("eat_reciprocal", [f"{v:08x} {ref.reciprocal(v):08x}" for v in values])


def make_position(rng, count):
    distances = [0x00000000, 0x80000000, 0x00000005, 0x7F800000, 0xFF800000, 0x7FC00000, 0xFFC00001,
                 0xBF800000, 0x3F800000, 0x7F7FFFFF]
    lines = []
    while len(lines) < count:
        bin_shift = rng.randint(-16, 15)
        scale = rng.choice([0x0400, 0x0000, 0xFFFF, 0x0001, rng.getrandbits(16), rng.getrandbits(11)])
        if len(lines) < len(distances) * 4:
            distance = distances[len(lines) % len(distances)]
        else:
            style = rng.randrange(4)
            if style == 0:
                distance = operand(rng)
            elif style == 1:
                # Positions across the table, the table end and the limit
                distance = number(rng, sign=0, exponent=rng.randint(134 - 24 - bin_shift, 134 - bin_shift + 1))
            elif style == 2:
                # Distances at and around the cutoff radius
                radius = (1 << 32) // max(scale, 1)
                pos = radius + rng.randint(-2, 2)
                distance = ref.encode(0, ref.Fraction(max(pos, 1)) * ref.Fraction(2) ** (-16 - bin_shift))
            else:
                distance = number(rng, sign=0, exponent=rng.randint(100, 160))
        bin_index, fraction, cutoff = ref.position(distance, bin_shift, scale)
        lines.append(f"{distance:08x} {bin_shift & 0x1F:02x} {scale:04x} {bin_index:02x} {fraction:08x} {cutoff:08x}")
    write("eat_position", lines)


def make_exp2(rng, count):
    values = list(SPECIALS) + [0x43000000, 0xC3000000, 0xC2FC0000, 0xC2FC0001, 0xC2FE0000, 0x42FE0000,
                               0x42FFFFFF, 0xC2FBFFFF, 0x3F000000, 0xBF000000, 0x33800000, 0xB3800000]
    while len(values) < count:
        style = rng.randrange(4)
        if style == 0:
            values.append(operand(rng))
        elif style == 1:
            values.append(number(rng, exponent=rng.randint(100, 135)))
        elif style == 2:
            # Exact fractions on table points
            whole = rng.randint(-130, 130)
            part = rng.getrandbits(16) & rng.choice([0xFC00, 0xFFFF, 0xFFC0])
            values.append(ref.encode(1 if whole < 0 else 0, abs(ref.Fraction(whole) + ref.Fraction(part, 1 << 16)))
                          if whole or part else 0)
        else:
            values.append(number(rng, sign=1, exponent=rng.randint(110, 134)))
    write("eat_exp2", [f"{v:08x} {ref.exp2(v):08x}" for v in values])


def make_tables():
    write("eat_cosine_table", [f"{i:02x} {v:05x}" for i, v in enumerate(ref.COSINE)])
    write("eat_exp_table", [f"{i:02x} {v:07x}" for i, v in enumerate(ref.EXPONENTIAL)])


def radial_row(rng):
    row = 0
    for k in range(16):
        choice = rng.random()
        if choice < 0.05:
            half = rng.choice([0x0000, 0x8000, 0x7F80, 0xFF80, 0x7FC0, 0x0001])
        elif choice < 0.15:
            half = rng.getrandbits(16)
        else:
            half = (rng.getrandbits(1) << 15) | (rng.randint(110, 135) << 7) | rng.getrandbits(7)
        row |= half << (16 * k)
    return row


def make_weight(rng, count):
    rows = [radial_row(rng) for _ in range(64)]
    write("eat_weight_table", [f"{row:064x}" for row in rows])
    lines = []
    while len(lines) < count:
        maximum = number(rng, exponent=rng.randint(120, 134))
        style = rng.randrange(5)
        if style == 0:
            score = maximum
        elif style == 1:
            score = operand(rng)
            maximum = operand(rng) if rng.random() < 0.5 else maximum
        else:
            score = number(rng, exponent=rng.randint(110, 134))
        bin_shift = rng.randint(-4, 4)
        if rng.random() < 0.1:
            distance = operand(rng)
        else:
            distance = number(rng, sign=0, exponent=rng.randint(120, 134 - bin_shift))
        _, fraction, _ = ref.position(distance, bin_shift, 0)
        bin_index = ref.position(distance, bin_shift, 0)[0]
        e, scales = ref.weight(score, maximum, distance, bin_shift, rows[bin_index])
        packed = 0
        for k, scale in enumerate(scales):
            packed |= scale << (32 * k)
        lines.append(f"{score:08x} {maximum:08x} {distance:08x} {bin_shift & 0x1F:02x} {e:08x} {packed:064x}")
    write("eat_weight_unit", lines)


def make_tail(rng, count):
    lines = []
    while len(lines) < count:
        index = rng.getrandbits(10)
        empty = 1 if rng.random() < 0.1 else 0
        style = rng.randrange(4)
        if style == 0:
            total = operand(rng)
            accumulators = [operand(rng) for _ in range(16)]
        else:
            total = number(rng, sign=0, exponent=rng.randint(120, 135))
            accumulators = [number(rng, exponent=rng.randint(110, 140)) for _ in range(16)]
            if style == 1:
                accumulators[rng.randrange(16)] = rng.choice(SPECIALS)
        data, nonfinite = ref.tail(empty, total, accumulators)
        packed = 0
        for c, acc in enumerate(accumulators):
            packed |= acc << (32 * c)
        lines.append(f"{index:03x} {empty:x} {total:08x} {packed:0128x} {data:064x} {nonfinite:x}")
    write("eat_tail", lines)


def main():
    scale = float(sys.argv[1]) if len(sys.argv) > 1 else 1.0
    seed = int(sys.argv[2]) if len(sys.argv) > 2 else 1
    rng = random.Random(seed)
    make_add(rng, int(60000 * scale))
    make_mul(rng, int(40000 * scale))
    make_mul_narrow(rng, int(40000 * scale))
    make_bf16_round(rng, int(20000 * scale))
    make_fp_max(rng, int(20000 * scale))
    make_reciprocal(rng, int(5000 * scale))
    make_position(rng, int(30000 * scale))
    make_exp2(rng, int(30000 * scale))
    make_tables()
    make_weight(rng, int(4000 * scale))
    make_tail(rng, int(1000 * scale))


if __name__ == "__main__":
    main()
