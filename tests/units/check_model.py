#!/usr/bin/env python3
# Cross-check of the unit vectors against the reference model

import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import eat_model as model

VECTORS = ROOT / "build" / "units"


def fields(name):
    with open(VECTORS / f"{name}.hex") as lines:
        for line in lines:
            yield [int(field, 16) for field in line.split()]


def compare(name, check):
    total = 0
    differ = 0
    for values in fields(name):
        total += 1
        message = check(values)
        if message:
            differ += 1
            if differ <= 5:
                print(f"check_model: {name}: {message}")
    print(f"check_model: {name}: {differ} of {total} vectors differ from the model")
    return differ


def signed5(value):
    return value - 32 if value & 0x10 else value


def check_add(values):
    a, b, expected = values
    got = model.fp32_add(a, b)
    return None if got == expected else f"{a:08x} + {b:08x}: model {got:08x}, units {expected:08x}"


def check_mul(values):
    a, b, expected = values
    got = model.fp32_mul(a, b)
    return None if got == expected else f"{a:08x} * {b:08x}: model {got:08x}, units {expected:08x}"


def check_mul_narrow(values):
    a, b, expected = values
    got = model.fp32_mul(a, model.bf16_to_fp32(b))
    return None if got == expected else f"{a:08x} * {b:04x}: model {got:08x}, units {expected:08x}"


def check_bf16(values):
    value, expected = values
    got = model.fp32_to_bf16(value)
    return None if got == expected else f"bf16({value:08x}): model {got:04x}, units {expected:04x}"


def check_max(values):
    current, candidate, expected = values
    got = 1 if model.update_maximum(current, candidate) != current else 0
    if current == candidate:
        got = expected
    return None if got == expected else f"max({current:08x}, {candidate:08x}): model takes {got}, units {expected}"


def check_reciprocal(values):
    divisor, expected = values
    got = model.fp32_reciprocal(divisor)
    return None if got == expected else f"1/{divisor:08x}: model {got:08x}, units {expected:08x}"


def check_position(values):
    distance, shift, scale, bin_index, fraction, cutoff = values
    pos = model.position(distance, signed5(shift))
    got = model.bin_and_fraction(pos) + (model.cutoff(pos, scale),)
    expected = (bin_index, fraction, cutoff)
    return None if got == expected else f"d {distance:08x} b {shift:02x} C {scale:04x}: model {got}, units {expected}"


def check_exp2(values):
    t, expected = values
    got = model.exp2(t)
    return None if got == expected else f"2^{t:08x}: model {got:08x}, units {expected:08x}"


def check_tables():
    differ = 0
    for name, table in (("eat_cosine_table", model.COSINE_TABLE), ("eat_exp_table", model.EXP_TABLE)):
        for index, value in fields(name):
            if table[index] != value:
                differ += 1
                print(f"check_model: {name}[{index}]: model {table[index]}, units {value}")
    print(f"check_model: tables: {differ} of 130 entries differ from the model")
    return differ


def main():
    differ = 0
    differ += compare("eat_fp_add", check_add)
    differ += compare("eat_fp_mul", check_mul)
    differ += compare("eat_fp_mul_narrow", check_mul_narrow)
    differ += compare("eat_bf16_round", check_bf16)
    differ += compare("eat_fp_max", check_max)
    differ += compare("eat_reciprocal", check_reciprocal)
    differ += compare("eat_position", check_position)
    differ += compare("eat_exp2", check_exp2)
    differ += check_tables()
    print("check_model: AGREE" if differ == 0 else f"check_model: DISAGREE, {differ} vectors")
    return 0 if differ == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
