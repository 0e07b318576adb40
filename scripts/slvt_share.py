#!/usr/bin/env python3
# SLVT share of the standard cells

import os
import re
import sys
from collections import Counter

LIMIT_PCT = 28.0
FLAVOR = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}


class InputError(Exception):
    pass


# Count instances by master name
def read_database(path):
    # Check the header first, because read_db aborts on a foreign file.
    with open(path, "rb") as database:
        if database.read(8) != b"EHTABDAN":
            raise InputError(f"{path}: not an OpenDB database")
    try:
        import odb
    except ImportError:
        raise InputError(f"{path}: reading a database needs openroad -python")
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None or db.getChip() is None:
        raise InputError(f"{path}: not a readable database")
    block = db.getChip().getBlock()
    masters = Counter(inst.getMaster().getName() for inst in block.getInsts())
    return block.getName(), masters


def read_netlist(path):
    with open(path) as netlist:
        text = netlist.read()
    bodies = re.findall(r"^\s*module\s+(\S+?)\s*[(;](.*?)^\s*endmodule", text, re.MULTILINE | re.DOTALL)
    if not bodies:
        raise InputError(f"{path}: no module found")
    instance = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(", re.MULTILINE)
    contents = {}
    for name, body in bodies:
        contents[name] = Counter(match.group(1) for match in instance.finditer(body)
                                 if match.group(1) not in KEYWORDS)

    # Expand a hierarchical netlist from the one module that nobody instantiates
    used = {master for counts in contents.values() for master in counts}
    tops = [name for name in contents if name not in used]
    if len(tops) != 1:
        raise InputError(f"{path}: {len(tops)} top modules")

    def expand(name):
        masters = Counter()
        for master, count in contents[name].items():
            if master in contents:
                for leaf, leaf_count in expand(master).items():
                    masters[leaf] += count * leaf_count
            else:
                masters[master] += count
        return masters

    return tops[0], expand(tops[0])


def read_design(path):
    if not os.path.isfile(path):
        raise InputError(f"{path}: no such file")
    if path.endswith(".odb"):
        return read_database(path)
    if path.endswith((".v", ".vg")):
        return read_netlist(path)
    raise InputError(f"{path}: neither a .odb database nor a .v netlist")


# Split the standard cells by threshold voltage
def tally(masters):
    flavors = Counter()
    for name, count in masters.items():
        match = FLAVOR.search(name)
        if match and not PHYSICAL.match(name):
            flavors[match.group(1)] += count
    return flavors


def describe(flavors):
    cells = sum(flavors.values())
    share = 100.0 * flavors["SL"] / cells
    split = ", ".join(f"{flavor} {flavors[flavor]}" for flavor in ("L", "R", "SL", "SRAM") if flavors[flavor])
    return cells, share, split


def main():
    if len(sys.argv) < 2:
        print("usage: openroad -python -exit slvt_share.py DESIGN [BLOCK ...]  (.odb, or .v with plain python3)")
        sys.exit(2)
    failures = 0

    # Read every level
    levels = []
    for path in sys.argv[1:]:
        try:
            name, masters = read_design(path)
        except (InputError, OSError) as error:
            print(f"FAIL {error}", flush=True)
            sys.exit(1)
        flavors = tally(masters)
        if not flavors:
            print(f"FAIL {path}: no ASAP7 standard cell found", flush=True)
            sys.exit(1)
        levels.append((path, name, masters, flavors))
        print(f"read {path}: design {name}, {sum(masters.values())} instances", flush=True)

    # Each level against the limit
    for path, name, masters, flavors in levels:
        cells, share, split = describe(flavors)
        passed = share <= LIMIT_PCT
        failures += not passed
        print(f"{'PASS' if passed else 'FAIL'} {name}: {share:.1f}% SLVT of {cells} standard cells ({split}), limit {LIMIT_PCT:.0f}%", flush=True)

    # The whole design, each block counted once for every instance
    if len(levels) > 1:
        top_name, top_masters, total = levels[0][1], levels[0][2], Counter(levels[0][3])
        for path, name, masters, flavors in levels[1:]:
            copies = top_masters.get(name, 0)
            if copies == 0:
                print(f"FAIL {top_name} holds no instance of {name}", flush=True)
                failures += 1
                continue
            for flavor, count in flavors.items():
                total[flavor] += copies * count
            print(f"{top_name} holds {copies} instances of {name}", flush=True)
        cells, share, split = describe(total)
        passed = share <= LIMIT_PCT
        failures += not passed
        print(f"{'PASS' if passed else 'FAIL'} {top_name} with its blocks: {share:.1f}% SLVT of {cells} standard cells ({split}), limit {LIMIT_PCT:.0f}%", flush=True)

    print(f"slvt_share: {'FAIL' if failures else 'PASS'} ({failures} failed)")
    sys.exit(1 if failures else 0)


main()
