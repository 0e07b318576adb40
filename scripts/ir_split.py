#!/usr/bin/env python3
# IR drop split between lane and top

import csv
import json
import os
import re
import sys
import tomllib

TOTAL_LIMIT_PCT = 3.0
LEVELS = (
    ("eat_lane", "build/signoff/eat_lane/report.json", "signoff/eat_lane.limits.toml"),
    ("eat_tile", "build/signoff/eat_tile/report.json", "signoff/eat_tile.limits.toml"),
)
LANES = ("u_lane0", "u_lane1", "u_lane2", "u_lane3")

# The timer's table gives a lane only the power at its pins, because the
# lane's Liberty view has no internal power, and the first top run listed 0 mW
# there for every lane. The sign-off adds the lane's own run on top and says
# so in a note of its power check, so each lane must be listed and that figure
# must be above zero.
OWN_RUN = re.compile(r"each eat_lane counts with the (\S+) mW of its own run")


class InputError(Exception):
    pass


def read_limit(path):
    try:
        with open(path, "rb") as limits:
            return float(tomllib.load(limits)["limits"]["ir_drop_pct"])
    except (OSError, tomllib.TOMLDecodeError, KeyError, TypeError, ValueError) as error:
        raise InputError(f"{path}: no [limits] ir_drop_pct ({error})")


def read_report(path, name):
    try:
        with open(path) as report:
            data = json.load(report)
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    except json.JSONDecodeError as error:
        raise InputError(f"{path}: not JSON ({error})")
    if not isinstance(data, dict) or data.get("name") != name:
        raise InputError(f"{path}: not a sign-off report of {name}")
    return data


def read_drop(path, data):
    drop = data.get("figures", {}).get("ir_drop_pct")
    if not isinstance(drop, (int, float)):
        raise InputError(f"{path}: no figure ir_drop_pct (verdict {data.get('verdict')})")
    status = data.get("checks", {}).get("ir", {}).get("status", "not run")
    return float(drop), data.get("verdict"), status


# The lane's own run as the top counts it, and the power at each lane's pins, in mW
def read_lane_power(report_path, data):
    table = os.path.join(os.path.dirname(report_path), "power", "instances.tsv")
    try:
        with open(table, newline="") as stream:
            rows = {row.get("instance"): row for row in csv.DictReader(stream, delimiter="\t")}
    except OSError as error:
        raise InputError(f"{table}: {error.strerror}")
    notes = data.get("checks", {}).get("power", {}).get("notes", [])
    counted = [float(match.group(1)) for note in notes if (match := OWN_RUN.search(str(note)))]
    if not counted:
        raise InputError(f"{report_path}: the power check does not count eat_lane with its own run")
    pins = {}
    for lane in LANES:
        if lane not in rows:
            pins[lane] = None
            continue
        try:
            pins[lane] = float(rows[lane]["total_w"]) * 1e3
        except (KeyError, TypeError, ValueError):
            raise InputError(f"{table}: no total_w for {lane}")
    return table, counted[0], pins


def main():
    reports = sys.argv[1:] if len(sys.argv) > 1 else [level[1] for level in LEVELS]
    if len(reports) != len(LEVELS):
        print("usage: ir_split.py [LANE_REPORT TOP_REPORT]")
        sys.exit(2)

    # Each level against its own share
    failures = 0
    total = 0.0
    read = 0
    found = {}
    for (name, _, limits_path), report in zip(LEVELS, reports):
        try:
            limit = read_limit(limits_path)
            found[name] = read_report(report, name)
            drop, verdict, status = read_drop(report, found[name])
        except InputError as error:
            print(f"FAIL {error}", flush=True)
            failures += 1
            continue
        print(f"read {report}: {name} verdict {verdict}, ir check {status}, ir_drop_pct {drop}", flush=True)
        passed = drop <= limit
        failures += not passed
        total += drop
        read += 1
        print(f"{'PASS' if passed else 'FAIL'} {name}: static drop {drop:.4f}%, limit {limit}%", flush=True)

    # The sum, since the drops of both levels add
    if read == len(LEVELS):
        passed = total <= TOTAL_LIMIT_PCT
        failures += not passed
        print(f"{'PASS' if passed else 'FAIL'} lane and top together: {total:.4f}%, limit {TOTAL_LIMIT_PCT}%", flush=True)

    # Lane load in the top's run
    if "eat_tile" in found:
        try:
            table, own, pins = read_lane_power(reports[1], found["eat_tile"])
        except InputError as error:
            print(f"FAIL {error}", flush=True)
            failures += 1
        else:
            print(f"read {table}", flush=True)
            for lane, at_pins in pins.items():
                if at_pins is None:
                    print(f"FAIL {lane}: not listed in {table}", flush=True)
                    failures += 1
                    continue
                passed = own > 0
                failures += not passed
                print(f"{'PASS' if passed else 'FAIL'} {lane}: {at_pins + own:.4g} mW"
                      f" ({own:.4g} mW of its own run, {at_pins:.4g} mW at its pins)", flush=True)

            # The lane's run that the top counted must be the one read above
            lane_power = found.get("eat_lane", {}).get("figures", {}).get("power_mw")
            if isinstance(lane_power, (int, float)):
                passed = abs(own - lane_power) <= 5e-4 * abs(lane_power)
                failures += not passed
                print(f"{'PASS' if passed else 'FAIL'} the top counts {own:.4g} mW a lane,"
                      f" and the lane's report gives power_mw {lane_power:.4g}", flush=True)
            else:
                print(f"FAIL {reports[0]}: no figure power_mw to compare with the top's lane power", flush=True)
                failures += 1
    else:
        print("FAIL lane load: the top's report could not be read", flush=True)
        failures += 1

    print(f"ir_split: {'FAIL' if failures else 'PASS'} ({failures} failed)")
    sys.exit(1 if failures else 0)


main()
