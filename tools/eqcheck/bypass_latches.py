#!/usr/bin/env python3
"""Lock-up latch bypass in a flat netlist"""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*DLLx1_ASAP7_75t_R\s+(scan_lockup_\w+)\s*\((.*?)\);\s*$", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\S+?)\s*\)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    # Replace each latch by a wire from its D to its Q
    assigns = []

    def bypass(match):
        pins = dict(PIN.findall(match.group(2)))
        if "D" not in pins or "Q" not in pins:
            sys.exit(f"bypass_latches: {match.group(1)} lacks D or Q")
        assigns.append(f"  assign {pins['Q']} = {pins['D']} ;")
        return ""

    text = INSTANCE.sub(bypass, text)
    if "DLLx1_ASAP7_75t_R" in text:
        sys.exit("bypass_latches: a latch is left that is not a lock-up latch")
    if assigns:
        end = text.rindex("endmodule")
        text = text[:end] + "\n".join(assigns) + "\n" + text[end:]

    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"bypass_latches: {len(assigns)} lock-up latches bypassed in {args.output}", file=sys.stderr)


if __name__ == "__main__":
    main()
