#!/usr/bin/env python3
"""Copy a stitched netlist with one scan input of a chain tied low."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--chains", required=True, help="chain order of the netlist")
    parser.add_argument("--chain", type=int, default=1)
    parser.add_argument("--position", type=int, default=100, help="flop of the chain whose SI is cut")
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    # Find the flop in the chain order, where lock-up latches take lines of their own
    flops = []
    current = None
    with open(args.chains) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            match = re.match(r"^chain (\d+) ", line)
            if match:
                current = int(match.group(1))
            elif current == args.chain and not line.startswith("latch "):
                flops.append(line)
    if len(flops) <= args.position:
        sys.exit(f"case: chain {args.chain} has {len(flops)} flops")
    name = flops[args.position].replace("\\", "")

    # Tie its SI low
    with open(args.netlist) as handle:
        text = handle.read()
    pattern = re.compile(r"(\s(?:\\" + re.escape(name) + r" |" + re.escape(name) + r"\s)\s*\([^;]*?\.SI\()([^)]*)\)", re.S)
    text, count = pattern.subn(r"\g<1>1'b0)", text, count=1)
    if count != 1:
        sys.exit(f"case: no SI of {name} in {args.netlist}")
    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"case: SI of {name}, flop {args.position} of chain {args.chain}, tied low in {args.output}")


if __name__ == "__main__":
    main()
