#!/usr/bin/env python3
# Scan chain lengths from the shift log

import argparse
import sys

MIN_WINDOW = 64


def read_chains(path):
    chains = {}
    blocks = {}
    scan_flops = None
    with open(path) as trace:
        for line in trace:
            fields = line.split()
            if fields[:1] == ["scan_flops"]:
                scan_flops = int(fields[1])
            elif fields[:1] == ["block"]:
                blocks[fields[1]] = (fields[3], int(fields[5]))
            elif fields[:1] == ["chain"]:
                values = dict(zip(fields[2::2], fields[3::2]))
                chains[int(fields[1])] = {
                    "flops": int(values["flops"]),
                    "inversions": int(values["inversions"]),
                    "end": values["end"],
                    "blocks": [item for item in values.get("blocks", "").split(",") if item],
                }
    if scan_flops is None or not chains:
        raise ValueError(f"{path}: no chain trace")
    return scan_flops, chains, blocks


def read_shift(path, count):
    inputs = [[] for _ in range(count)]
    outputs = [[] for _ in range(count)]
    with open(path) as shift:
        for line in shift:
            driven, seen = line.split()
            driven = bin(int(driven, 16))[2:].zfill(count) if "x" not in driven.lower() else "x" * count
            seen = "".join("x" if digit in "xXzZ" else bin(int(digit, 16))[2:].zfill(4) for digit in seen)
            seen = seen[-count:]
            for chain in range(count):
                inputs[chain].append(driven[count - 1 - chain])
                outputs[chain].append(seen[count - 1 - chain])
    return ["".join(bits) for bits in inputs], ["".join(bits) for bits in outputs]


# Find the delay and polarity at which the output repeats the input
def measure(driven, seen):
    inverted = driven.translate(str.maketrans("01", "10"))
    for delay in range(1, len(seen) - MIN_WINDOW + 1):
        tail = seen[delay:]
        if tail == driven[:len(tail)]:
            return delay, 0
        if tail == inverted[:len(tail)]:
            return delay, 1
    return None, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--limit", type=int, required=True)
    parser.add_argument("--block", action="append", default=[], help="MASTER=chains.txt")
    args = parser.parse_args()

    passed = failed = 0

    def result(ok, text):
        nonlocal passed, failed
        passed += ok
        failed += not ok
        print(f"{'PASS' if ok else 'FAIL'} {text}", flush=True)

    try:
        scan_flops, chains, instances = read_chains(f"{args.folder}/chains.txt")
        blocks = {}
        for item in args.block:
            master, path = item.split("=", 1)
            blocks[master] = read_chains(path)[1]
        driven, seen = read_shift(f"{args.folder}/shift.txt", max(chains) + 1)
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL cannot read the trace or the shift log: {error}")
        print("0 passed, 1 failed")
        sys.exit(1)
    print(f"read {len(chains)} chains and {len(driven[0])} shift cycles from {args.folder}", flush=True)

    result(len(chains) == args.chains, f"{len(chains)} chains, {args.chains} expected")

    # The blocks' netlists must match their views in this level
    for master in sorted({master for master, _ in instances.values()}):
        ports = {count for name, count in instances.values() if name == master}
        found = len(blocks[master]) if master in blocks else 0
        result(ports == {found}, f"{master}: {' or '.join(map(str, sorted(ports)))} scan ports in this level, "
                                 f"{found} chains in its own netlist")

    # Each chain against its traced length and polarity
    on_chain = 0
    for index in sorted(chains):
        chain = chains[index]
        length = chain["flops"]
        inversions = chain["inversions"]
        on_chain += chain["flops"]
        missing = []
        for item in chain["blocks"]:
            instance, block_index = item.split(":")
            table = blocks.get(instances.get(instance, ("", 0))[0])
            if table is None or int(block_index) not in table:
                missing.append(item)
                continue
            length += table[int(block_index)]["flops"]
            inversions += table[int(block_index)]["inversions"]
        through = f" through {' '.join(chain['blocks'])}" if chain["blocks"] else ""
        if chain["end"] != f"scan_out[{index}]" or missing:
            result(False, f"chain {index}: traced {length} flops{through}, ends at {chain['end']}"
                          f"{', no trace of ' + ' '.join(missing) if missing else ''}")
            continue
        delay, polarity = measure(driven[index], seen[index])
        expected = inversions % 2
        sense = ("inverting", "true")
        if delay is None:
            result(False, f"chain {index}: traced {length} flops{through}, the pattern never reached scan_out[{index}]")
            continue
        ok = delay == length and polarity == expected and length <= args.limit
        over = f", over the limit of {args.limit}" if length > args.limit else ""
        result(ok, f"chain {index}: traced {length} flops{through}, measured {delay} "
                   f"{sense[polarity == 0]} (traced {sense[expected == 0]}){over}")

    result(on_chain == scan_flops, f"{on_chain} of {scan_flops} scan flops of this level on a chain")
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


main()
