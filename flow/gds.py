"""GDS of a routed level."""

import argparse
import re
import sys

import klayout.db as db


def read_layouts(path):
    lefs, gds_files, empty = [], [], []
    with open(path) as handle:
        for line in handle:
            if not line.strip():
                continue
            kind, value = line.split(None, 1)
            {"lef": lefs, "gds": gds_files, "empty": empty}[kind].append(value.strip())
    return lefs, gds_files, empty


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--layouts", required=True, help="list of LEF, GDS and empty cells from the final stage")
    parser.add_argument("--tech", required=True, help="KLayout technology of the platform")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    lefs, gds_files, empty = read_layouts(args.layouts)

    # Read the DEF by the platform's layer map, with the cells as empty
    # placeholders that the GDS files then fill
    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    options.lefdef_config.lef_files = lefs
    options.lefdef_config.macro_resolution_mode = 2
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: {args.def_file} holds no cell {args.top}")
    print(f"gds: read {args.def_file}, {top.child_instances()} instances in {args.top}")

    for path in gds_files:
        layout.read(path)
        print(f"gds: read {path}")

    # Every cell that the top places needs a layout, but for the listed macros
    allowed = re.compile("|".join(f"^{re.escape(name)}$" for name in empty)) if empty else None
    missing = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.is_empty() or cell.is_ghost_cell():
            if allowed and allowed.match(cell.name):
                print(f"gds: {cell.name} has no layout of its own and stays empty")
            else:
                missing.append(cell.name)
    if missing:
        sys.exit(f"gds: no layout for {len(missing)} cells, such as {', '.join(sorted(missing)[:5])}")

    # Write the top and what it calls, with the cells kept as instances
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.gds2_write_timestamps = False
    save.select_cell(top.cell_index())
    layout.write(args.output, save)
    print(f"gds: wrote {args.output}")


if __name__ == "__main__":
    main()
