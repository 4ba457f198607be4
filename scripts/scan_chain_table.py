#!/usr/bin/env python3
"""Length and inversion of every scan chain at a level's ports."""

import argparse
import re
import sys

CHAIN = re.compile(r"^chain (\d+) (\S+) (\d+)$")
LATCH = re.compile(r"^latch (\S+)$")


def read_chains(path):
    """Chains of one chain-order file: {bit: (clock, length, latches)}.

    A lock-up latch passes its bit unchanged within the same cycle, so it adds
    neither a shift nor an inversion, and only the flops count.
    """
    chains = {}
    current = None
    listed = {}
    latches = {}
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.rstrip("\n")
            if not line or line.startswith("#"):
                continue
            match = CHAIN.match(line)
            if match:
                current = int(match.group(1))
                if current in chains:
                    sys.exit(f"scan: {path} line {number}: chain {current} listed twice")
                chains[current] = (match.group(2), int(match.group(3)))
                listed[current] = 0
                latches[current] = 0
            elif current is not None and LATCH.match(line):
                latches[current] += 1
            elif current is None or " " in line.strip():
                sys.exit(f"scan: {path} line {number}: unread line: {line}")
            else:
                listed[current] += 1
    if not chains:
        sys.exit(f"scan: {path} holds no chain")
    for bit, (_, length) in chains.items():
        if listed[bit] != length:
            sys.exit(f"scan: {path}: chain {bit} lists {listed[bit]} flops but says {length}")
    return {bit: (clock, length, latches[bit]) for bit, (clock, length) in chains.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=["hiz_slice", "hiz"], required=True)
    parser.add_argument("--slice-chains", required=True, help="chain order of the slice")
    parser.add_argument("--top-chains", help="chain order of the top, for --level hiz")
    parser.add_argument("--slices", type=int, default=4)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # Every flop on a chain is a scan flop whose QN drives the next SI, so each one inverts
    slice_chains = read_chains(args.slice_chains)
    rows = []
    if args.level == "hiz_slice":
        for bit, (clock, length, latches) in sorted(slice_chains.items()):
            rows.append((bit, clock, length, latches))
    else:
        if not args.top_chains:
            sys.exit("scan: the top needs --top-chains")
        width = len(slice_chains)
        for index in range(args.slices):
            for bit, (clock, length, latches) in sorted(slice_chains.items()):
                rows.append((index * width + bit, clock, length, latches))
        top_chains = read_chains(args.top_chains)
        for bit, (clock, length, latches) in sorted(top_chains.items()):
            if any(row[0] == bit for row in rows):
                sys.exit(f"scan: top chain {bit} is also a slice chain")
            rows.append((bit, clock, length, latches))
    rows.sort()
    expected = list(range(len(rows)))
    if [row[0] for row in rows] != expected:
        sys.exit(f"scan: chains {[row[0] for row in rows]} are not bits 0 to {len(rows) - 1}")

    with open(args.output, "w") as out:
        for bit, clock, length, _ in rows:
            out.write(f"{bit} {length} {length % 2} {clock}\n")
    for bit, clock, length, latches in rows:
        print(f"scan: chain {bit} on {clock}, {length} flops and {latches} lock-up latches, "
              f"{'inverting' if length % 2 else 'not inverting'}")


if __name__ == "__main__":
    main()
