#!/usr/bin/env python3
"""Output port removal from a flat netlist"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("port")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    print(f"drop_port: taking {args.port} off {args.netlist}", file=sys.stderr)
    with open(args.netlist) as handle:
        text = handle.read()
    if len(re.findall(r"^\s*module\b", text, re.M)) != 1:
        sys.exit("drop_port: expected one flat module")

    # Turn the declaration into a wire, so that its drivers stay connected
    name = re.escape(args.port)
    declaration = re.compile(rf"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?){name}\s*;", re.M)
    text, count = declaration.subn(rf"\1wire\2{args.port};", text)
    if count != 1:
        sys.exit(f"drop_port: no output declaration of {args.port}")

    # Take the name out of the port list
    header = re.compile(r"(^\s*module\s+\S+\s*\()(.*?)(\)\s*;)", re.M | re.S)
    match = header.search(text)
    ports = [port.strip() for port in match.group(2).split(",")]
    if args.port not in ports:
        sys.exit(f"drop_port: {args.port} is not in the port list")
    kept = ",\n    ".join(port for port in ports if port != args.port)
    text = text[:match.start(2)] + "\n    " + kept + text[match.end(2):]

    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"drop_port: wrote {args.output}", file=sys.stderr)


if __name__ == "__main__":
    main()
