#!/usr/bin/env python3
"""Copy a LEF with every shape of one pin moved."""

import argparse
import sys
from decimal import Decimal


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pin", required=True)
    parser.add_argument("--dx", type=Decimal, default=Decimal(0), help="um")
    parser.add_argument("--dy", type=Decimal, default=Decimal(0), help="um")
    parser.add_argument("lef")
    parser.add_argument("output")
    args = parser.parse_args()

    # Shift the RECT lines between PIN and END of the named pin
    moved = 0
    inside = False
    lines = []
    with open(args.lef) as handle:
        for line in handle:
            words = line.split()
            if words[:2] == ["PIN", args.pin]:
                inside = True
            elif words[:2] == ["END", args.pin]:
                inside = False
            elif inside and words and words[0] == "RECT":
                x0, y0, x1, y1 = (Decimal(word) for word in words[1:5])
                box = (x0 + args.dx, y0 + args.dy, x1 + args.dx, y1 + args.dy)
                indent = line[: len(line) - len(line.lstrip())]
                line = f"{indent}RECT  {' '.join(f'{value.normalize():f}' for value in box)} ;\n"
                moved += 1
            lines.append(line)
    if moved == 0:
        print(f"case: no shape of pin {args.pin} in {args.lef}")
        return 1
    with open(args.output, "w") as handle:
        handle.writelines(lines)
    print(f"case: moved {moved} shapes of {args.pin} by ({args.dx}, {args.dy}) um into {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
