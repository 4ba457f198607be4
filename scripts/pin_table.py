#!/usr/bin/env python3
# Pin tables of the hardened levels

import argparse
import sys
from collections import Counter
from decimal import Decimal, InvalidOperation

DIRECTIONS = {"INPUT", "OUTPUT", "INOUT"}
USES = {"SIGNAL", "CLOCK", "POWER", "GROUND"}
SUPPLY_USES = {"POWER", "GROUND"}


class Unreadable(Exception):
    pass


def number(text, where):
    try:
        value = Decimal(text)
    except InvalidOperation:
        raise Unreadable(f"{where}: '{text}' is not a number")
    if not value.is_finite():
        raise Unreadable(f"{where}: '{text}' is not a number")
    return value


def statements(path):
    """Yield (line number, words) for every statement of a LEF file."""
    try:
        handle = open(path)
    except OSError as error:
        raise Unreadable(f"cannot open {path}: {error.strerror}")
    with handle:
        for line_number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].strip().rstrip(";").split()
            if words:
                yield line_number, words


def read_lef(path):
    """Read the units, the outline and every pin shape of a one-macro LEF."""
    units = None
    macro = None
    size = None
    pins = {}
    order = []
    pin = None
    layer = None
    in_obs = False
    ends_allowed = 0
    for line_number, words in statements(path):
        where = f"{path}:{line_number}"
        keyword = words[0]

        # Obstructions are not compared
        if in_obs:
            if keyword == "END" and len(words) == 1:
                in_obs = False
            elif keyword not in ("LAYER", "RECT"):
                raise Unreadable(f"{where}: unexpected '{' '.join(words)}' in OBS")
            continue

        # Statements of one pin
        if pin is not None:
            if keyword == "DIRECTION" and len(words) == 2:
                pins[pin]["direction"] = words[1]
            elif keyword == "USE" and len(words) == 2:
                pins[pin]["use"] = words[1]
            elif keyword == "PORT" and len(words) == 1:
                layer = None
                ends_allowed += 1
            elif keyword == "LAYER" and len(words) == 2:
                layer = words[1]
            elif keyword == "RECT" and len(words) == 5:
                if layer is None:
                    raise Unreadable(f"{where}: RECT before any LAYER in pin {pin}")
                box = tuple(number(word, where) for word in words[1:])
                pins[pin]["shapes"].append((layer, box))
            elif keyword == "END" and len(words) == 1 and ends_allowed > 0:
                ends_allowed -= 1
                layer = None
            elif keyword == "END" and len(words) == 2 and words[1] == pin:
                pin = None
            else:
                raise Unreadable(f"{where}: cannot read '{' '.join(words)}' in pin {pin}")
            continue

        # Library and macro statements
        if keyword == "UNITS" or (keyword == "END" and words[1:] == ["UNITS"]):
            continue
        if keyword == "DATABASE" and len(words) == 3 and words[1] == "MICRONS":
            units = int(number(words[2], where))
        elif keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "FOREIGN", "CLASS", "ORIGIN", "SYMMETRY", "SITE"):
            continue
        elif keyword == "MACRO" and len(words) == 2:
            if macro is not None:
                raise Unreadable(f"{where}: a second macro {words[1]}")
            macro = words[1]
        elif keyword == "SIZE" and len(words) == 4 and words[2] == "BY":
            size = (number(words[1], where), number(words[3], where))
        elif keyword == "PIN" and len(words) == 2:
            pin = words[1]
            if pin in pins:
                raise Unreadable(f"{where}: pin {pin} given twice")
            pins[pin] = {"direction": None, "use": None, "shapes": []}
            order.append(pin)
            ends_allowed = 0
        elif keyword == "OBS" and len(words) == 1:
            in_obs = True
        elif keyword == "END" and len(words) == 2 and words[1] in (macro, "LIBRARY"):
            continue
        else:
            raise Unreadable(f"{where}: cannot read '{' '.join(words)}'")

    if pin is not None or in_obs:
        raise Unreadable(f"{path}: ends inside a pin or OBS")
    if units is None or macro is None or size is None:
        raise Unreadable(f"{path}: no UNITS, MACRO or SIZE")
    if not pins:
        raise Unreadable(f"{path}: no pins")
    for name in order:
        entry = pins[name]
        if entry["direction"] not in DIRECTIONS or entry["use"] not in USES or not entry["shapes"]:
            raise Unreadable(f"{path}: pin {name} lacks a direction, a use or a shape")
    return {"units": units, "macro": macro, "size": size, "pins": pins, "order": order}


def read_table(path):
    """Read a pin table: the outline row and one row per pin shape."""
    try:
        handle = open(path)
    except OSError as error:
        raise Unreadable(f"cannot open {path}: {error.strerror}")
    size = None
    pins = {}
    order = []
    generated = False
    with handle:
        for line_number, line in enumerate(handle, 1):
            where = f"{path}:{line_number}"
            text = line.strip()
            if text.startswith("# Generated by"):
                generated = True
            if not text or text.startswith("#"):
                continue
            words = text.split()
            if words[0] == "outline" and len(words) == 3:
                if size is not None:
                    raise Unreadable(f"{where}: a second outline row")
                size = (number(words[1], where), number(words[2], where))
                continue
            if len(words) != 8:
                raise Unreadable(f"{where}: expected 8 fields, found {len(words)}")
            name, direction, use, layer = words[:4]
            if direction not in DIRECTIONS or use not in USES:
                raise Unreadable(f"{where}: unknown direction or use in '{text}'")
            box = tuple(number(word, where) for word in words[4:])
            if box[0] >= box[2] or box[1] >= box[3]:
                raise Unreadable(f"{where}: empty rectangle in '{text}'")
            if name not in pins:
                pins[name] = {"direction": direction, "use": use, "shapes": []}
                order.append(name)
            elif (pins[name]["direction"], pins[name]["use"]) != (direction, use):
                raise Unreadable(f"{where}: pin {name} changes its direction or use")
            pins[name]["shapes"].append((layer, box))
    if not generated:
        raise Unreadable(f"{path}: no 'Generated by' line in the header")
    if size is None or not pins:
        raise Unreadable(f"{path}: no outline row or no pins")
    return {"size": size, "pins": pins, "order": order}


def read_grid(path):
    """Manufacturing grid of the technology LEF, in microns."""
    for line_number, words in statements(path):
        if words[0] == "MANUFACTURINGGRID" and len(words) == 2:
            return number(words[1], f"{path}:{line_number}")
    raise Unreadable(f"{path}: no MANUFACTURINGGRID")


def on_grid(value, grid, where):
    steps = value / grid
    if steps != steps.to_integral_value():
        raise Unreadable(f"{where}: {value} um is off the {grid} um manufacturing grid")
    return int(steps)


def micron_text(value):
    return f"{value.normalize():f}"


def write(arguments):
    lef = read_lef(arguments.lef)
    if lef["macro"] != arguments.level:
        raise Unreadable(f"{arguments.lef} holds {lef['macro']}, not {arguments.level}")
    step = Decimal(1) / lef["units"]
    lines = [
        f"# Pin table of {arguments.level}",
        f"# Generated by scripts/pin_table.py from the {arguments.source}.",
        "# Edit by regenerating only. The flow draws every signal pin from these",
        "# rows, the power grid must give the supply rows, and the built LEF is",
        f"# held to the whole table (make check-pins-{arguments.level}).",
        f"# Microns, on the LEF's grid of {micron_text(step)} um.",
        "# pin direction use layer x_min y_min x_max y_max",
        f"outline {micron_text(lef['size'][0])} {micron_text(lef['size'][1])}",
    ]
    shapes = 0
    for name in lef["order"]:
        pin = lef["pins"][name]
        for layer, box in pin["shapes"]:
            for value in box:
                on_grid(value, step, f"pin {name}")
            coordinates = " ".join(micron_text(value) for value in box)
            lines.append(f"{name} {pin['direction']} {pin['use']} {layer} {coordinates}")
            shapes += 1
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"pins: wrote {len(lef['order'])} pins and {shapes} shapes of {arguments.level} to {arguments.output}")


def shape_keys(pin, grid, where):
    return Counter((layer, tuple(on_grid(value, grid, where) for value in box)) for layer, box in pin["shapes"])


def check(arguments):
    grid = read_grid(arguments.tech_lef)
    table = read_table(arguments.table)
    lef = read_lef(arguments.lef)
    print(f"pins: {arguments.level}, {arguments.lef} against {arguments.table}, grid {micron_text(grid)} um")
    if lef["macro"] != arguments.level:
        raise Unreadable(f"{arguments.lef} holds {lef['macro']}, not {arguments.level}")

    # No tolerance: the flow draws every pin on the manufacturing grid and the
    # abstract is written on it, so a pin that differs by one grid step has moved.
    faults = []
    table_size = tuple(on_grid(value, grid, "table outline") for value in table["size"])
    lef_size = tuple(on_grid(value, grid, "LEF outline") for value in lef["size"])
    if table_size != lef_size:
        faults.append(f"outline {' x '.join(map(micron_text, lef['size']))} um, "
                      f"table {' x '.join(map(micron_text, table['size']))} um")

    # Compare pin by pin
    matched = 0
    for name in table["order"]:
        want = table["pins"][name]
        have = lef["pins"].get(name)
        if have is None:
            faults.append(f"{name} missing from the LEF")
            continue
        if (have["direction"], have["use"]) != (want["direction"], want["use"]):
            faults.append(f"{name} is {have['direction']} {have['use']}, table {want['direction']} {want['use']}")
            continue
        want_shapes = shape_keys(want, grid, f"table pin {name}")
        have_shapes = shape_keys(have, grid, f"LEF pin {name}")
        if want_shapes != have_shapes:
            extra = have_shapes - want_shapes
            lost = want_shapes - have_shapes
            detail = []
            for layer, box in sorted(extra):
                detail.append(f"LEF {layer} " + " ".join(micron_text(value * grid) for value in box))
            for layer, box in sorted(lost):
                detail.append(f"table {layer} " + " ".join(micron_text(value * grid) for value in box))
            faults.append(f"{name} differs: " + ", ".join(detail))
            continue
        matched += 1
    for name in lef["order"]:
        if name not in table["pins"]:
            faults.append(f"{name} in the LEF is not in the table")

    # Report
    shapes = sum(len(pin["shapes"]) for pin in table["pins"].values())
    for fault in faults:
        print(f"pins: {fault}")
    print(f"FIGURE pins_{arguments.level}_held {matched}")
    print(f"FIGURE pins_{arguments.level}_faults {len(faults)}")
    if faults:
        noun = "difference" if len(faults) == 1 else "differences"
        print(f"pins: FAIL, {len(faults)} {noun} between the LEF of {arguments.level} and its table "
              f"({matched} of {len(table['order'])} pins as in the table)")
        return 1
    print(f"pins: PASS, all {matched} pins of {arguments.level} as in the table ({shapes} shapes), none extra")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Write a level's pin table from its LEF, or hold a LEF to it")
    commands = parser.add_subparsers(dest="command", required=True)
    writer = commands.add_parser("write")
    writer.add_argument("--lef", required=True)
    writer.add_argument("--level", required=True)
    writer.add_argument("--source", required=True, help="what the LEF is, for the table's header")
    writer.add_argument("--output", required=True)
    checker = commands.add_parser("check")
    checker.add_argument("--lef", required=True)
    checker.add_argument("--level", required=True)
    checker.add_argument("--table", required=True)
    checker.add_argument("--tech-lef", required=True)
    arguments = parser.parse_args()
    try:
        if arguments.command == "write":
            write(arguments)
            return 0
        return check(arguments)
    except Unreadable as error:
        print(f"pins: FAIL, cannot run: {error}")
        return 1
    except Exception as error:
        print(f"pins: FAIL, cannot run: {type(error).__name__}: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
