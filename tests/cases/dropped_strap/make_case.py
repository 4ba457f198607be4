#!/usr/bin/env python3
"""Copy a LEF without one PORT of a pin."""

import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pin", required=True)
    parser.add_argument("--port", type=int, default=1, help="which PORT of the pin, counted from 1")
    parser.add_argument("lef")
    parser.add_argument("output")
    args = parser.parse_args()

    # Leave out the lines from the chosen PORT to its END
    inside_pin = False
    port = 0
    dropping = False
    dropped = []
    lines = []
    with open(args.lef) as handle:
        for line in handle:
            words = line.split()
            if words[:2] == ["PIN", args.pin]:
                inside_pin = True
            elif words[:2] == ["END", args.pin]:
                inside_pin = False
            elif inside_pin and words[:1] == ["PORT"]:
                port += 1
                dropping = port == args.port
            if dropping:
                dropped.append(line.strip())
                if words[:1] == ["END"]:
                    dropping = False
                continue
            lines.append(line)
    if not dropped:
        print(f"case: pin {args.pin} has no port {args.port} in {args.lef}")
        return 1
    with open(args.output, "w") as handle:
        handle.writelines(lines)
    shapes = " ".join(line for line in dropped if line.startswith(("LAYER", "RECT")))
    print(f"case: dropped port {args.port} of {args.pin} ({shapes}) into {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
