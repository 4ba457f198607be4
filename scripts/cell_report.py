#!/usr/bin/env python3
"""Cell counts by unit and threshold voltage"""

import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
FLAVOR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
FLOP = re.compile(r"^(DFF|SDF)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--depth", type=int, default=1, help="levels of the instance path that name a unit")
    parser.add_argument("--max-slvt", type=float, help="fail above this SLVT share of all cells, in percent")
    parser.add_argument("-o", "--output", help="write the table here as well")
    args = parser.parse_args()

    print(f"cell_report: reading {args.netlist}", file=sys.stderr)
    with open(args.netlist) as handle:
        text = handle.read()
    modules = set(re.findall(r"^\s*module\s+(\S+)", text, re.M))
    if len(modules) != 1:
        sys.exit(f"cell_report: expected one flat module, found {len(modules)}")

    # Count each instance under its unit
    cells = collections.Counter()
    flops = collections.Counter()
    flavors = collections.Counter()
    slvt = collections.Counter()
    for master, name in INSTANCE.findall(text):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        path = name.lstrip("\\").split(".")[:-1]
        unit = ".".join(path[:args.depth]) or "(top)"
        cells[unit] += 1
        flops[unit] += bool(FLOP.match(master))
        flavor = FLAVOR.search(master)
        kind = flavor.group(1) if flavor else "macro"
        flavors[kind] += 1
        slvt[unit] += kind == "SL"
    if not cells:
        sys.exit("cell_report: no instance found")

    # Print the table
    total = sum(cells.values())
    lines = [f"{'unit':40s} {'cells':>8s} {'flops':>7s} {'SLVT':>7s}"]
    for unit in sorted(cells):
        lines.append(f"{unit:40s} {cells[unit]:8d} {flops[unit]:7d} {slvt[unit]:7d}")
    lines.append(f"{'total':40s} {total:8d} {sum(flops.values()):7d} {sum(slvt.values()):7d}")
    standard = total - flavors["macro"]
    share = 100.0 * flavors["SL"] / standard
    lines.append("")
    lines.append("flavor  cells  share of standard cells")
    for kind in ("R", "L", "SL"):
        lines.append(f"{kind:6s} {flavors[kind]:6d} {100.0 * flavors[kind] / standard:5.1f}%")
    lines.append(f"macros {flavors['macro']:6d}")
    report = "\n".join(lines) + "\n"
    print(report, end="")
    if args.output:
        with open(args.output, "w") as handle:
            handle.write(report)

    if args.max_slvt is not None and share > args.max_slvt:
        sys.exit(f"cell_report: FAIL, SLVT is {share:.1f}% of cells, above {args.max_slvt:g}%")
    print(f"cell_report: SLVT share {share:.1f}%", file=sys.stderr)


if __name__ == "__main__":
    main()
