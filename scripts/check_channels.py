#!/usr/bin/env python3
# Lane channels and top aspect

import os
import sys

import odb

CHANNEL_LIMIT_UM = 12.0
ASPECT_LIMIT = 1.4
LANE_MASTER = "eat_lane"


def fail_input(text):
    print(f"FAIL {text}")
    print("check_channels: FAIL (input)")
    sys.exit(1)


def main():
    if len(sys.argv) != 2:
        print("usage: openroad -python -exit check_channels.py TOP_DATABASE")
        sys.exit(2)
    path = sys.argv[1]

    # Read the placed top
    if not os.path.isfile(path):
        fail_input(f"{path}: no such file")
    with open(path, "rb") as database:
        if database.read(8) != b"EHTABDAN":
            fail_input(f"{path}: not an OpenDB database")
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None or db.getChip() is None:
        fail_input(f"{path}: not readable")
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    lanes = [inst for inst in block.getInsts() if inst.getMaster().getName() == LANE_MASTER]
    print(f"read {path}: design {block.getName()}, {len(lanes)} instances of {LANE_MASTER}", flush=True)
    if len(lanes) != 4 or not all(inst.isPlaced() for inst in lanes):
        fail_input(f"expected four placed {LANE_MASTER} instances, found {len(lanes)}")

    failures = 0

    def report(passed, text):
        nonlocal failures
        failures += not passed
        print(f"{'PASS' if passed else 'FAIL'} {text}", flush=True)

    # Pair the lanes into a lower and an upper row
    lanes.sort(key=lambda inst: inst.getBBox().yMin())
    for row, pair in (("lower", lanes[0:2]), ("upper", lanes[2:4])):
        left, right = sorted(pair, key=lambda inst: inst.getBBox().xMin())
        left_box, right_box = left.getBBox(), right.getBBox()
        overlap = min(left_box.yMax(), right_box.yMax()) - max(left_box.yMin(), right_box.yMin())
        report(overlap > 0, f"{row} row: {left.getName()} ({left.getOrient()}) beside {right.getName()} ({right.getOrient()})")
        gap = (right_box.xMin() - left_box.xMax()) / dbu
        report(0 < gap <= CHANNEL_LIMIT_UM,
               f"{row} channel between {left.getName()} and {right.getName()}: {gap:.3f} um, limit {CHANNEL_LIMIT_UM} um")

    # Die aspect, long side over short side
    die = block.getDieArea()
    width, height = die.dx() / dbu, die.dy() / dbu
    aspect = max(width, height) / min(width, height)
    report(aspect <= ASPECT_LIMIT, f"die {width:.3f} x {height:.3f} um, aspect {aspect:.3f}, limit {ASPECT_LIMIT}")

    print(f"check_channels: {'FAIL' if failures else 'PASS'} ({failures} failed)")
    sys.exit(1 if failures else 0)


main()
