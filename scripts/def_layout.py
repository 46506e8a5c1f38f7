import glob
import re
import sys

import klayout.db as db
import klayout.lay as lay

# cell sizes and classes from the kit's abstracts
def read_masters(platform):
    sizes = {}
    classes = {}
    for lef in sorted(glob.glob(f"{platform}/lef/*.lef")):
        master = None
        with open(lef) as text:
            for line in text:
                found = re.match(r"MACRO (\S+)", line)
                if found:
                    master = found.group(1)
                found = re.match(r"\s*SIZE ([\d.]+) BY ([\d.]+)", line)
                if found and master:
                    sizes[master] = (float(found.group(1)), float(found.group(2)))
                found = re.match(r"\s*CLASS ([A-Z ]+?) ?;", line)
                if found and master and master not in classes:
                    classes[master] = found.group(1)
    return sizes, classes

# placed components without fill, taps and endcaps, signal pins and die of a DEF
def read_def(def_file, sizes, classes):
    scale = 1000.0
    die = None
    cells = []
    pins = []
    section = None
    record = ""
    with open(def_file) as text:
        for line in text:
            stripped = line.strip()
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                scale = float(stripped.split()[3])
            elif stripped.startswith("DIEAREA"):
                numbers = [float(n) / scale for n in re.findall(r"-?\d+", stripped)]
                die = db.DBox(numbers[0], numbers[1], numbers[2], numbers[3])
            elif re.match(r"(COMPONENTS|PINS) ", stripped):
                section = stripped.split()[0]
            elif stripped.startswith("END "):
                section = None
            elif section:
                record += " " + stripped
                if not stripped.endswith(";"):
                    continue
                if section == "COMPONENTS":
                    name, master = record.split()[1:3]
                    place = re.search(r"(?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", record)
                    if place and not classes[master].startswith(("CORE SPACER", "CORE WELLTAP", "ENDCAP")):
                        x, y = int(place.group(1)) / scale, int(place.group(2)) / scale
                        width, height = sizes[master]
                        if place.group(3) in ("E", "W", "FE", "FW"):
                            width, height = height, width
                        cells.append((name.replace("\\", ""), master, db.DBox(x, y, x + width, y + height)))
                else:
                    name = record.split()[1]
                    place = re.search(r"(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", record)
                    if place and "USE POWER" not in record and "USE GROUND" not in record:
                        pins.append((name, int(place.group(1)) / scale, int(place.group(2)) / scale))
                record = ""
    if die is None or not cells:
        sys.exit(f"{def_file}: no die area or no placed cells")
    return die, cells, pins

# the view draws texts in its stroke font, about 0.86 of the size wide a character
def write(shapes, text, x, y, size, rotate=False):
    turn = db.DTrans.R90 if rotate else db.DTrans.R0
    shapes.insert(db.DText(text, db.DTrans(turn, db.DVector(x, y)), size, -1))

def draw_macro(shapes, text_shapes, name, box):
    shapes.insert(box)
    parts = name.split(".")
    lines = [line for line in (".".join(parts[:2]), ".".join(parts[2:])) if line]
    rotate = box.width() < 0.6 * box.height()
    across = box.height() if rotate else box.width()
    size = min(2.0, 0.85 * across / (0.86 * max(len(line) for line in lines)))
    for row, line in enumerate(lines):
        if rotate:
            write(text_shapes, line, box.left + 1.0 + (1 + 1.5 * row) * size, box.bottom + 1.5, size, rotate=True)
        else:
            write(text_shapes, line, box.left + 1.5, box.top - 1.5 - (1 + 1.5 * row) * size, size)

# a cell is about 1 um wide, a few pixels at die scale, so a ring marks it
def ring(centre, radius=2.0, thickness=0.45, points=32):
    outer = db.DPolygon.ellipse(db.DBox(centre.x - radius, centre.y - radius, centre.x + radius, centre.y + radius), points)
    inner = radius - thickness
    hole = db.DPolygon.ellipse(db.DBox(centre.x - inner, centre.y - inner, centre.x + inner, centre.y + inner), points)
    outer.insert_hole(list(hole.each_point_hull()))
    return outer

def draw_die(shapes, die):
    shapes.insert(db.DPath([die.p1, db.DPoint(die.right, die.bottom), die.p2,
                            db.DPoint(die.left, die.top), die.p1], 0.4))

# styles: (layer, fill, frame, solid, frame width) in the order the view lists them
def save_picture(layout, styles, extent, png_file, height):
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "2")
    view.set_config("text-color", "#000000")
    view.set_config("text-lazy-rendering", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    view.max_hier()

    for layer, fill, frame, solid, width in styles:
        node = lay.LayerPropertiesNode()
        node.source = f"{layout.get_info(layer).layer}/0@1"
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = 0 if solid else 1
        node.width = width
        view.insert_layer(view.end_layers(), node)

    width = round(height * extent.width() / extent.height())
    view.zoom_box(extent)
    view.save_image_with_options(png_file, width, height, 2, 1, 1.0, db.DBox(), False)
    return width
