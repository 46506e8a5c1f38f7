#!/usr/bin/env python3
import argparse
import hashlib
import re
import sys
from decimal import Decimal

COLUMNS = ["name", "use", "layer", "x", "y", "orientation", "edge", "shapes"]
USES = ("SIGNAL", "CLOCK", "RESET", "SCAN", "TIEOFF", "ANALOG", "POWER", "GROUND")


class DefError(Exception):
    pass


def pins_section(path):
    """units, die area and the statements of the PINS section"""
    units = None
    die = None
    declared = None
    with open(path, encoding="ascii", errors="replace") as handle:
        for line in handle:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[:1] == ["DIEAREA"]:
                numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                if len(numbers) != 4:
                    raise DefError(f"{path}: die area is not one rectangle: {line.strip()}")
                die = tuple(numbers)
            elif words[:1] == ["PINS"]:
                declared = int(words[1])
                break
        if declared is None:
            raise DefError(f"{path}: no PINS section")
        text = []
        for line in handle:
            if line.split()[:2] == ["END", "PINS"]:
                break
            text.append(line)
        else:
            raise DefError(f"{path}: PINS section has no end")
        if not any(line.split()[:2] == ["END", "DESIGN"] for line in handle):
            raise DefError(f"{path}: no END DESIGN, the file is cut short")
    if units is None or die is None:
        raise DefError(f"{path}: no units or die area before the PINS section")
    statements = [statement.split() for statement in " ".join(text).split(";") if statement.strip()]
    if len(statements) != declared:
        raise DefError(f"{path}: PINS declares {declared} pins and holds {len(statements)}")
    return units, die, statements


def parse_pin(words, path):
    """name, use, placement and rectangles (layer and box relative to the position) of one pin statement"""
    if len(words) < 2 or words[0] != "-":
        raise DefError(f"{path}: pin statement does not start with a name: {' '.join(words[:6])}")
    pin = {"name": words[1], "use": "SIGNAL", "shapes": []}
    index = 2
    placements = 0
    while index < len(words):
        if words[index] != "+":
            raise DefError(f"{path}: pin {pin['name']}: unexpected '{words[index]}'")
        key = words[index + 1] if index + 1 < len(words) else ""
        if key in ("NET", "DIRECTION"):
            index += 3
        elif key == "USE":
            pin["use"] = words[index + 2]
            index += 3
        elif key in ("SPECIAL", "PORT"):
            index += 2
        elif key == "LAYER":
            layer = words[index + 2]
            index += 3
            while words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            box = words[index:index + 8]
            if len(box) != 8 or box[0] != "(" or box[3] != ")" or box[4] != "(" or box[7] != ")":
                raise DefError(f"{path}: pin {pin['name']}: layer {layer} has no rectangle")
            x0, y0, x1, y1 = (int(box[i]) for i in (1, 2, 5, 6))
            pin["shapes"].append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            index += 8
        elif key in ("PLACED", "FIXED", "COVER"):
            place = words[index + 2:index + 7]
            if len(place) != 5 or place[0] != "(" or place[3] != ")":
                raise DefError(f"{path}: pin {pin['name']}: placement is not ( x y ) orientation")
            pin["x"] = int(place[1])
            pin["y"] = int(place[2])
            pin["orientation"] = place[4]
            placements += 1
            index += 7
        else:
            raise DefError(f"{path}: pin {pin['name']}: '+ {key}' is not read")
    if placements != 1 or not pin["shapes"]:
        raise DefError(f"{path}: pin {pin['name']} has {placements} placements and {len(pin['shapes'])} rectangles, "
                       "not one placement and at least one rectangle")
    if pin["use"] not in USES:
        raise DefError(f"{path}: pin {pin['name']} has use {pin['use']}")
    return pin


def read_pins(path):
    units, die, statements = pins_section(path)
    pins = {}
    for words in statements:
        pin = parse_pin(words, path)
        if pin["name"] in pins:
            raise DefError(f"{path}: pin {pin['name']} is listed twice")
        pins[pin["name"]] = pin
    return units, die, pins


def edge_of(pin, die):
    """die edge that the pin touches, the nearest to its centre if it touches two, none if it touches none"""
    x0 = pin["x"] + min(shape[1] for shape in pin["shapes"])
    y0 = pin["y"] + min(shape[2] for shape in pin["shapes"])
    x1 = pin["x"] + max(shape[3] for shape in pin["shapes"])
    y1 = pin["y"] + max(shape[4] for shape in pin["shapes"])
    centre_x = (x0 + x1) / 2
    centre_y = (y0 + y1) / 2
    distances = {
        "west": (x0 <= die[0], centre_x - die[0]),
        "east": (x1 >= die[2], die[2] - centre_x),
        "south": (y0 <= die[1], centre_y - die[1]),
        "north": (y1 >= die[3], die[3] - centre_y),
    }
    touched = [(distance, edge) for edge, (touches, distance) in distances.items() if touches]
    return min(touched)[1] if touched else "none"


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def decimals(units):
    for digits in range(10):
        if 10 ** digits % units == 0:
            return digits
    raise DefError(f"{units} database units a micron give no finite decimal")


def microns(value, units):
    return f"{Decimal(value) / Decimal(units):.{decimals(units)}f}"


def sha256_of(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="write the pin file from the PINS section of a DEF")
    parser.add_argument("def_file")
    parser.add_argument("pin_file")
    parser.add_argument("--layout", required=True, help="the layout that the DEF belongs to, for the file's header")
    arguments = parser.parse_args()

    try:
        units, die, pins = read_pins(arguments.def_file)
    except (OSError, ValueError, IndexError, DefError) as error:
        sys.exit(f"pin_file: {error}")

    rows = []
    for name in sorted(pins, key=natural):
        pin = pins[name]
        layers = sorted({shape[0] for shape in pin["shapes"]})
        if len(layers) != 1:
            sys.exit(f"pin_file: pin {name} has shapes on {', '.join(layers)}; the file holds one layer a pin")
        if pin["orientation"] != "N":
            sys.exit(f"pin_file: pin {name} is placed {pin['orientation']}; the file holds unturned pins only")
        shapes = "; ".join(" ".join(microns(value, units) for value in shape[1:]) for shape in pin["shapes"])
        row = [name, pin["use"].lower(), layers[0], microns(pin["x"], units), microns(pin["y"], units),
               pin["orientation"], edge_of(pin, die), shapes]
        if any("," in field or '"' in field for field in row):
            sys.exit(f"pin_file: pin {name} has a comma or quote in a field")
        rows.append(row)

    header = [
        f"# generated by scripts/pin_file.py from {arguments.layout}, sha256 {sha256_of(arguments.def_file)}",
        "# made again by make pin-file, never edited by hand",
        "# a line for each pin of the DEF's PINS section: x and y give its position, shapes its rectangles",
        "# as x0 y0 x1 y1 relative to the position and separated by semicolons, all in um",
        "# the floorplan places the signal pins, and the power and ground pins are made by the power grid and only compared",
    ]
    with open(arguments.pin_file, "w") as handle:
        handle.write("\n".join(header) + "\n")
        handle.write(",".join(COLUMNS) + "\n")
        for row in rows:
            handle.write(",".join(row) + "\n")
    signal = sum(1 for row in rows if row[1] not in ("power", "ground"))
    print(f"pin_file: {len(rows)} pins ({signal} signal) written to {arguments.pin_file}")


if __name__ == "__main__":
    main()
