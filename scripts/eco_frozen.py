#!/usr/bin/env python3
"""Frozen exceptions and cell goals of an all-layer ECO from its stage's record.

The ECO stage writes reports/6_1_eco_cells.txt with one line for each cell
that it adds, removes or fills, and each filler that it takes. This script
copies that record, and the stage's list of the nets that it routed again,
into runs/ and writes, between the marker lines of the
configuration, the [frozen] table's except list (each removed cell) and the
goals on cells added and removed, which sign-off counts without fillers. Sign-off's frozen check does not count a
filler as a start cell, so the taken fillers stand in the record alone. With --check it writes
nothing and fails when a committed file differs from what it would write.
"""

import argparse
import sys
from pathlib import Path

BEGIN = "# Written by scripts/eco_frozen.py from the ECO stage's record: begin"
END = "# Written by scripts/eco_frozen.py from the ECO stage's record: end"


def read_record(path):
    kinds = {"added": [], "fill": [], "removed": [], "filler": [], "pin": []}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line or line.startswith("#"):
            continue
        fields = line.split()
        if fields[0] not in kinds:
            raise SystemExit(f"eco_frozen: {path}:{number}: unknown kind {fields[0]!r}")
        kinds[fields[0]].append(fields[1:])
    if not kinds["added"]:
        raise SystemExit(f"eco_frozen: {path} lists no added cell")
    return kinds


def toml_string(text):
    return '"' + text.replace("\\", "\\\\").replace('"', '\\"') + '"'


def frozen_block(kinds, start, reason):
    removed = [fields[0] for fields in kinds["removed"]]
    fillers = [fields[0] for fields in kinds["filler"]]
    added = len(kinds["added"])
    lines = [BEGIN, "[frozen]", f"start = {toml_string(start)}",
             'keep = ["placement", "pins", "pin_order", "outline", "ports", "clock_tree"]',
             f"reason = {toml_string(reason)}",
             f"# {len(removed)} removed cells; the {len(fillers)} taken fillers are no start cells of the check",
             "except = ["]
    lines += [f"  {toml_string(name)}," for name in removed]
    lines += ["]", ""]
    lines += [f"# {added} new cells and {len(removed)} removed, as the record names them; the"
              f" {len(kinds['fill'])} fillers in the gaps and the {len(fillers)} taken count in neither figure",
              "[[goal]]", 'figure = "cells_added"', f"max = {added}", "",
              "[[goal]]", 'figure = "cells_removed"', f"max = {len(removed)}", "",
              "[[goal]]", 'figure = "cells_moved"', "max = 0", "",
              "[[goal]]", 'figure = "cells_resized"', "max = 0", END]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--record", required=True, type=Path, help="the ECO stage's reports/6_1_eco_cells.txt")
    parser.add_argument("--config", required=True, type=Path, help="sign-off configuration with the marker lines")
    parser.add_argument("--copy", required=True, type=Path, help="copy of the record under runs/")
    parser.add_argument("--nets", type=Path, help="the ECO stage's reports/6_1_eco_nets.txt, copied beside the record")
    parser.add_argument("--start", required=True, help="the product's base routed DEF")
    parser.add_argument("--reason", required=True, help="reason of the frozen table")
    parser.add_argument("--check", action="store_true", help="write nothing, fail on a difference")
    args = parser.parse_args()

    kinds = read_record(args.record)
    text = args.config.read_text()
    if text.count(BEGIN) != 1 or text.count(END) != 1:
        raise SystemExit(f"eco_frozen: {args.config} needs one pair of marker lines")
    head, rest = text.split(BEGIN + "\n", 1)
    _, tail = rest.split(END + "\n", 1)
    config = head + frozen_block(kinds, args.start, args.reason) + tail
    copy = ("# The ECO stage's record of " + args.config.stem + ", copied by scripts/eco_frozen.py\n"
            + args.record.read_text())

    outputs = [(args.config, config), (args.copy, copy)]
    if args.nets:
        outputs.append((args.copy.with_name(args.copy.name.replace("_cells", "_nets")),
                        "# Nets that the ECO stage of " + args.config.stem + " routed again, copied by scripts/eco_frozen.py\n"
                        + args.nets.read_text()))
    problems = []
    for path, wanted in outputs:
        if args.check:
            if not path.exists() or path.read_text() != wanted:
                problems.append(f"{path} differs from what the record gives")
        else:
            path.parent.mkdir(parents=True, exist_ok=True)
            path.write_text(wanted)
    for problem in problems:
        print(f"eco_frozen: FAIL, {problem}")
    if problems:
        sys.exit(1)
    print(f"eco_frozen: {args.config}: {len(kinds['added'])} cells and {len(kinds['fill'])} fillers added,"
          f" {len(kinds['removed'])} cells removed, {len(kinds['filler'])} fillers taken,"
          f" {len(kinds['pin'])} pins moved{' (checked)' if args.check else ''}")


if __name__ == "__main__":
    main()
