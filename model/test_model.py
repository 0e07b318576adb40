# Reference model checks

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import eat_model as m

results = {"passed": 0, "failed": 0}


def check(name, actual, expected):
    if actual == expected:
        results["passed"] += 1
        print(f"check {name}: ok")
    else:
        results["failed"] += 1
        print(f"check {name}: FAIL, got {fmt(actual)}, expected {fmt(expected)}")


def fmt(value):
    if isinstance(value, int):
        return f"0x{value:X}"
    if isinstance(value, (list, tuple)):
        return "[" + ", ".join(fmt(v) for v in value) + "]"
    return repr(value)


def header_beats(index, count, query):
    beats = [(1, 0, (count << 16) | index)]
    for b in range(4):
        word = 0
        for k in range(4):
            word |= query[4 * b + k] << (16 * k)
        beats.append((0, 0, word))
    return beats


def edge_beat(source, distance, last=0):
    return (0, last, (distance << 32) | source)


def closed(beats):
    first, _, data = beats[-1]
    return beats[:-1] + [(first, 1, data)]


ONE = 0x3F800000
HALF = 0x3F000000

# Round sums to nearest even
check("1 + 2^-24 ties to 1", m.fp32_add(ONE, 0x33800000), ONE)
check("1 + 3*2^-24 ties up to 1 + 2^-22", m.fp32_add(ONE, 0x34400000), 0x3F800002)
check("(1 + 2^-23) + 2^-24 ties up", m.fp32_add(0x3F800001, 0x33800000), 0x3F800002)
check("1 - 2^-25 rounds to 1", m.fp32_sub(ONE, 0x33000000), ONE)

# Apply zero, subnormal and overflow rules
check("-0 + -0 is -0", m.fp32_add(0x80000000, 0x80000000), 0x80000000)
check("+0 + -0 is +0", m.fp32_add(0x00000000, 0x80000000), 0x00000000)
check("1 - 1 is +0", m.fp32_sub(ONE, ONE), 0x00000000)
check("subnormal operand reads as -0", m.fp32_add(0x80000001, 0x80000000), 0x80000000)
check("subnormal times infinity is NaN", m.fp32_mul(0x00400000, 0x7F800000), m.FP32_NAN)
check("max + half ulp overflows", m.fp32_add(0x7F7FFFFF, 0x73000000), 0x7F800000)
check("max + quarter ulp stays", m.fp32_add(0x7F7FFFFF, 0x72800000), 0x7F7FFFFF)
check("(1 - 2^-24) * 2^-126 flushes", m.fp32_mul(0x3F7FFFFF, 0x00800000), 0x00000000)
check("negative tiny difference flushes to -0", m.fp32_add(0x00800000, 0x80800001), 0x80000000)
check("2^-64 * -2^-63 flushes to -0", m.fp32_mul(0x1F800000, 0xA0000000), 0x80000000)

# Give the canonical NaN
check("NaN payload is not kept", m.fp32_add(0xFFA00001, ONE), m.FP32_NAN)
check("inf - inf is NaN", m.fp32_sub(0x7F800000, 0x7F800000), m.FP32_NAN)
check("0 * inf is NaN", m.fp32_mul(0x80000000, 0xFF800000), m.FP32_NAN)

# Round to BF16
check("BF16 1 + 2^-8 ties to 1", m.fp32_to_bf16(0x3F808000), 0x3F80)
check("BF16 tie rounds odd up", m.fp32_to_bf16(0x3F818000), 0x3F82)
check("BF16 above tie rounds up", m.fp32_to_bf16(0x3F808001), 0x3F81)
check("BF16 overflow to infinity", m.fp32_to_bf16(0xFF7F8000), 0xFF80)
check("BF16 NaN", m.fp32_to_bf16(0x7FFFFFFF), 0x7FC0)

# Take reciprocals
check("1 / 3", m.fp32_reciprocal(0x40400000), 0x3EAAAAAB)
check("1 / -0 is -inf", m.fp32_reciprocal(0x80000000), 0xFF800000)
check("1 / inf is +0", m.fp32_reciprocal(0x7F800000), 0x00000000)
check("1 / 2^127 flushes", m.fp32_reciprocal(0x7F000000), 0x00000000)

# Keep the maximum
def maximum_of(scores):
    value = 0xFF800000
    for s in scores:
        value = m.update_maximum(value, s)
    return value

check("maximum keeps -0 against +0", maximum_of([0x80000000, 0x00000000]), 0x80000000)
check("maximum keeps +0 against -0", maximum_of([0x00000000, 0x80000000]), 0x00000000)
check("maximum keeps NaN", maximum_of([ONE, m.FP32_NAN, 0x40A00000]), m.FP32_NAN)
check("maximum of -inf only", maximum_of([0xFF800000]), 0xFF800000)
check("maximum takes the larger", maximum_of([0xC0000000, ONE, HALF]), ONE)

# Look up table entries
check("F[0], F[1], F[32], F[63], F[64]",
      [m.COSINE_TABLE[i] for i in (0, 1, 32, 63, 64)], [65536, 65497, 32768, 39, 0])
check("E[0], E[32], E[64]", [m.EXP_TABLE[i] for i in (0, 32, 64)], [8388608, 11863283, 16777216])

# Form the exponential
check("2^0 is 1", m.exp2(0x80000000), ONE)
check("2^-1 is 0.5", m.exp2(0xBF800000), HALF)
check("2^-0.5 from E[32]", m.exp2(0xBF000000), 0x3F3504F3)
check("2^-126 is the smallest normal", m.exp2(0xC2FC0000), 0x00800000)
check("2^-127 is +0", m.exp2(0xC2FE0000), 0x00000000)
check("2^128 is +inf", m.exp2(0x43000000), 0x7F800000)
check("2^-inf is +0", m.exp2(0xFF800000), 0x00000000)
check("weight at the maximum is 1", m.weight(0x40400000, 0x40400000), ONE)

# Place distances in bins
check("1.5 at shift 0 is bin 1, fraction 0.5",
      m.bin_and_fraction(m.position(0x3FC00000, 0)), (1, HALF))
check("64.0 is beyond the table", m.bin_and_fraction(m.position(0x42800000, 0)), (63, ONE))
check("NaN distance gives the largest position", m.position(0xFFC00000, 0), (1 << 23) - 1)
check("negative distance gives 0", m.position(0xC0400000, 0), 0)
check("subnormal distance gives 0", m.position(0x00000001, 15), 0)
check("shift -2 divides by 4", m.position(0x41200000, -2), 10 << 14)
check("BIN_SHIFT word 0x1E is -2", m.decode_config(0x1E, 0x400), (-2, 0x400))

# Apply the cosine cutoff
check("cutoff at distance 0 is 1", m.cutoff(0, 0x400), ONE)
check("cutoff at the radius is 0", m.cutoff(1 << 22, 0x400), 0)
check("cutoff at half the radius is 0.5", m.cutoff(1 << 21, 0x400), HALF)
check("cutoff of scale 0 is 1", m.cutoff((1 << 23) - 1, 0), ONE)

# Map channels to filters
check("channel filters", [m.channel_filter(c) for c in range(16)],
      [0, 1, 2, 3, 4, 4, 4, 5, 5, 5, 6, 6, 6, 7, 7, 7])

# Run one-edge destination
table = [0] * 512
gains = [m.bf16_from_float(k + 1.0) for k in range(8)]
slopes = [m.bf16_from_float(0.5)] * 8
for w in range(4):
    table[8 * 5 + w] = gains[2 * w] | (gains[2 * w + 1] << 16)
    table[8 * 5 + 4 + w] = slopes[2 * w] | (slopes[2 * w + 1] << 16)
fills = [(17, 0, m.join_row([0x3F80] * 16)), (17, 1, m.join_row([0x3F80] * 16))]
beats = header_beats(300, 1, [0x3F80] * 16)
beats.append(edge_beat(17, m.fp32_from_float(5.5), last=1))
result = m.run_stream(fills, table, (0, 0x400), beats)
channels = m.split_row(result.updates[0][1])
check("one edge gives gain + slope * fraction", [channels[i] for i in (0, 3, 4, 6, 15)],
      [0x3FA0, 0x4088, 0x40A8, 0x40A8, 0x4104])
check("one edge uses row 5", sorted(result.rows_used), [5])

# Frame destinations
beats = closed(header_beats(7, 0, [0] * 16))
short = closed(header_beats(8, 1, [0] * 16)[:3])
result = m.run_stream(fills, table, (0, 0x400), short + beats)
check("short header dropped, empty destination kept", (result.updates, result.dropped), ([(7, 0)], 1))

mismatch = header_beats(9, 2, [0x3F80] * 16) + [edge_beat(17, ONE, last=1)]
large = header_beats(10, 300, [0x3F80] * 16) + [edge_beat(17, ONE, last=1)]
result = m.run_stream(fills, table, (0, 0x400), mismatch + large + beats)
check("count mismatch and count 300 dropped", (len(result.updates), result.drops),
      (1, ["count unequal to edges", "count above 256"]))

# End an open destination at the next edge_first
good = header_beats(11, 1, [0x3F80] * 16) + [edge_beat(17, ONE, last=1)]
for length in (1, 3, 5, 6):
    open_part = (header_beats(12, 1, [0x3F80] * 16) + [edge_beat(17, ONE)])[:length]
    result = m.run_stream(fills, table, (0, 0x400), open_part + good)
    check(f"destination cut after {length} beats dropped, next kept",
          ([index for index, _ in result.updates], result.drops, result.frame_errors),
          ([11], ["cut by edge_first"], 1))
cuts = header_beats(12, 1, [0] * 16)[:2] + header_beats(13, 0, [0] * 16)[:4]
result = m.run_stream(fills, table, (0, 0x400), cuts + beats)
check("two cuts in a row count twice", ([index for index, _ in result.updates], result.frame_errors), ([7], 2))
result = m.run_stream(fills, table, (0, 0x400), [(1, 1, 14)] + beats)
check("edge_first with edge_last is a short header", (result.drops, len(result.updates)),
      (["short header"], 1))

# Discard runs of beats outside a destination
stray = [(0, 0, 0x1234), (0, 1, 0x5678), (0, 0, 0x9ABC)]
result = m.run_stream(fills, table, (0, 0x400), stray + good + stray[:1] + beats)
check("two runs outside destinations count twice",
      (len(result.updates), result.dropped, result.discards), (2, 0, 2))
result = m.run_stream(fills, table, (0, 0x400), good + [(0, 1, 0)] * 3 + beats)
check("run of three edge_last beats counts once", (result.discards, result.frame_errors), (1, 1))
result = m.run_stream(fills, table, (0, 0x400), good + stray[1:2] + beats)
check("lone edge_last after a destination counts once", (result.discards, len(result.updates)), (1, 2))
unchanged = m.run_stream(fills, table, (0, 0x400), good).updates
check("discarded beats leave the next update unchanged",
      m.run_stream(fills, table, (0, 0x400), stray + good).updates, unchanged)

print(f"{results['passed']} passed, {results['failed']} failed")
sys.exit(1 if results["failed"] else 0)
