#!/usr/bin/env python3
# IR drop split between lane and top

import json
import sys
import tomllib

TOTAL_LIMIT_PCT = 3.0
LEVELS = (
    ("eat_lane", "build/signoff/eat_lane/report.json", "signoff/eat_lane.limits.toml"),
    ("eat_tile", "build/signoff/eat_tile/report.json", "signoff/eat_tile.limits.toml"),
)


class InputError(Exception):
    pass


def read_limit(path):
    try:
        with open(path, "rb") as limits:
            return float(tomllib.load(limits)["limits"]["ir_drop_pct"])
    except (OSError, tomllib.TOMLDecodeError, KeyError, TypeError, ValueError) as error:
        raise InputError(f"{path}: no [limits] ir_drop_pct ({error})")


def read_drop(path, name):
    try:
        with open(path) as report:
            data = json.load(report)
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    except json.JSONDecodeError as error:
        raise InputError(f"{path}: not JSON ({error})")
    if not isinstance(data, dict) or data.get("name") != name:
        raise InputError(f"{path}: not a sign-off report of {name}")
    drop = data.get("figures", {}).get("ir_drop_pct")
    if not isinstance(drop, (int, float)):
        raise InputError(f"{path}: no figure ir_drop_pct (verdict {data.get('verdict')})")
    status = data.get("checks", {}).get("ir", {}).get("status", "not run")
    return float(drop), data.get("verdict"), status


def main():
    reports = sys.argv[1:] if len(sys.argv) > 1 else [level[1] for level in LEVELS]
    if len(reports) != len(LEVELS):
        print("usage: ir_split.py [LANE_REPORT TOP_REPORT]")
        sys.exit(2)

    # Each level against its own share
    failures = 0
    total = 0.0
    read = 0
    for (name, _, limits_path), report in zip(LEVELS, reports):
        try:
            limit = read_limit(limits_path)
            drop, verdict, status = read_drop(report, name)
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
        print(f"{'PASS' if passed else 'FAIL'} lane and top together: {total:.4f}%, limit {TOTAL_LIMIT_PCT}%")
    print(f"ir_split: {'FAIL' if failures else 'PASS'} ({failures} failed)")
    sys.exit(1 if failures else 0)


main()
