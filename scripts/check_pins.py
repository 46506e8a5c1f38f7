#!/usr/bin/env python3
import argparse
import sys
from decimal import Decimal, InvalidOperation

from pin_file import COLUMNS, DefError, read_pins


def database_units(text, units, where):
    try:
        value = Decimal(text) * units
    except InvalidOperation:
        raise DefError(f"{where}: '{text}' is not a number")
    if value != value.to_integral_value():
        raise DefError(f"{where}: {text} um is off the DEF's grid of 1/{units} um")
    return int(value)


def read_pin_file(path, units):
    pins = {}
    with open(path) as handle:
        lines = [(number, line.rstrip("\n")) for number, line in enumerate(handle, 1) if not line.startswith("#")]
    if not lines or lines[0][1] != ",".join(COLUMNS):
        raise DefError(f"{path}: no column line {','.join(COLUMNS)}")
    for number, line in lines[1:]:
        where = f"{path}:{number}"
        fields = line.split(",")
        if len(fields) != len(COLUMNS):
            raise DefError(f"{where}: {len(fields)} fields, not {len(COLUMNS)}")
        row = dict(zip(COLUMNS, fields))
        shapes = []
        for rectangle in row["shapes"].split(";"):
            values = rectangle.split()
            if len(values) != 4:
                raise DefError(f"{where}: rectangle '{rectangle.strip()}' is not x0 y0 x1 y1")
            shapes.append(tuple(database_units(value, units, where) for value in values))
        if row["name"] in pins:
            raise DefError(f"{where}: pin {row['name']} is listed twice")
        pins[row["name"]] = {
            "use": row["use"],
            "layers": [row["layer"]],
            "x": database_units(row["x"], units, where),
            "y": database_units(row["y"], units, where),
            "orientation": row["orientation"],
            "shapes": sorted(shapes),
        }
    return pins


def microns(value, units):
    return f"{value / units:.3f}"


def rectangles(shapes, units):
    return "; ".join(" ".join(microns(value, units) for value in shape) for shape in shapes)


def main():
    parser = argparse.ArgumentParser(description="compare the pins of a DEF with the pin file")
    parser.add_argument("def_file")
    parser.add_argument("pin_file")
    arguments = parser.parse_args()

    try:
        units, _, layout = read_pins(arguments.def_file)
        listed = read_pin_file(arguments.pin_file, units)
    except (OSError, UnicodeDecodeError, ValueError, IndexError, DefError) as error:
        print(f"check_pins: cannot compare, {error}")
        sys.exit(1)

    differences = 0

    def miss(text):
        nonlocal differences
        differences += 1
        print(f"MISS: {text}")

    for name in sorted(set(layout) | set(listed)):
        if name not in layout:
            miss(f"pin {name} of the pin file is missing from the DEF")
            continue
        if name not in listed:
            miss(f"pin {name} of the DEF is not in the pin file")
            continue
        pin = layout[name]
        wanted = listed[name]
        use = pin["use"].lower()
        layers = sorted({shape[0] for shape in pin["shapes"]})
        shapes = sorted(shape[1:] for shape in pin["shapes"])
        if use != wanted["use"]:
            miss(f"pin {name} has use {use}, not {wanted['use']}")
        if layers != wanted["layers"]:
            miss(f"pin {name} is on {' and '.join(layers)}, not {wanted['layers'][0]}")
        if (pin["x"], pin["y"]) != (wanted["x"], wanted["y"]):
            miss(f"pin {name} is at ({microns(pin['x'], units)}, {microns(pin['y'], units)}), "
                 f"not ({microns(wanted['x'], units)}, {microns(wanted['y'], units)})")
        if pin["orientation"] != wanted["orientation"]:
            miss(f"pin {name} is placed {pin['orientation']}, not {wanted['orientation']}")
        if shapes != wanted["shapes"]:
            miss(f"pin {name} has the rectangles {rectangles(shapes, units)}, not {rectangles(wanted['shapes'], units)}")

    if differences:
        misses = "miss" if differences == 1 else "misses"
        print(f"check_pins: {differences} {misses} between {arguments.def_file} ({len(layout)} pins) "
              f"and {arguments.pin_file} ({len(listed)} pins)")
        sys.exit(1)
    print(f"check_pins: the {len(layout)} pins of {arguments.def_file} are as in {arguments.pin_file}")


if __name__ == "__main__":
    main()
