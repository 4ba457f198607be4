#!/usr/bin/env python3
"""Slow SRAM clock branch: a copy of a slice SPEF whose SRAM trunk wire has every resistance raised."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("spef")
parser.add_argument("output")
parser.add_argument("--net", default="sram_clk_trunk")
parser.add_argument("--ohms", type=float, default=20000.0)
args = parser.parse_args()

text = open(args.spef).read()

# Find the net's index in the name map
names = dict(re.findall(r"^\*(\d+) (\S+)$", text, re.M))
ids = [index for index, name in names.items() if name.startswith(args.net)
       and re.search(rf"^\*D_NET \*{index} ", text, re.M)]
if len(ids) != 1:
    sys.exit(f"case: found {len(ids)} nets named {args.net}* with parasitics, not one")

# Raise each resistance of that net
start = re.search(rf"^\*D_NET \*{ids[0]} .*$", text, re.M).start()
end = text.index("*END", start)
section = text[start:end]
res_start = section.index("*RES")
lines = section[res_start:].split("\n")
changed = 0
for number, line in enumerate(lines):
    fields = line.split()
    if len(fields) == 4 and fields[0].isdigit():
        fields[3] = f"{args.ohms:g}"
        lines[number] = " ".join(fields)
        changed += 1
if changed == 0:
    sys.exit(f"case: net {names[ids[0]]} has no resistance to raise")
section = section[:res_start] + "\n".join(lines)
open(args.output, "w").write(text[:start] + section + text[end:])
print(f"case: {changed} resistances of {names[ids[0]]} set to {args.ohms:g} ohm")
