import glob
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

def_file, png_file = sys.argv[1:3]
platform = os.environ["PLATFORM_DIR"]

units = [
    ("u_gather", "tile gatherer", 0x1f77b4),
    ("u_haar", "Haar stage", 0x17becf),
    ("u_quant", "quantizer bank", 0xff7f0e),
    ("u_choose", "chooser", 0xd62728),
    ("u_rate", "rate controller", 0x9467bd),
    ("u_pack", "bit packer", 0x2ca02c),
    ("u_fifo0", "packing FIFO, plane 0", 0x8c564b),
    ("u_fifo1", "packing FIFO, plane 1", 0xe7969c),
    ("u_map", "size maps", 0xe377c2),
    ("u_axi", "AXI4 write master", 0xbcbd22),
    ("u_pass", "pass-through stations", 0x393b79),
    ("u_regs", "register block", 0x98df8a),
]
other = ("other", "clock tree, buffers and top level", 0xb4b4b4)

# cell sizes and classes from the kit's abstracts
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

# components, pins and die of the DEF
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

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("mrfc")
layers = {}
for number, (unit, _, _) in enumerate(units + [other], start=1):
    layers[unit] = layout.layer(number, 0)
macro_layer = layout.layer(50, 0)
outline_layer = layout.layer(51, 0)
text_layer = layout.layer(52, 0)

# the view draws texts in its stroke font, about 0.86 of the size wide a character
def write(text, x, y, size, rotate=False):
    turn = db.DTrans.R90 if rotate else db.DTrans.R0
    top.shapes(text_layer).insert(db.DText(text, db.DTrans(turn, db.DVector(x, y)), size, -1))

# cells by unit, macros as outlines with their names
counts = {unit: 0 for unit in layers}
for name, master, box in cells:
    prefix = re.match(r"(u_[a-z0-9]+)[./]", name)
    unit = prefix.group(1) if prefix and prefix.group(1) in layers else "other"
    if classes[master] == "BLOCK":
        top.shapes(macro_layer).insert(box)
        parts = name.split(".")
        lines = [line for line in (".".join(parts[:2]), ".".join(parts[2:])) if line]
        rotate = box.width() < 0.6 * box.height()
        across = box.height() if rotate else box.width()
        size = min(2.0, 0.85 * across / (0.86 * max(len(line) for line in lines)))
        for row, line in enumerate(lines):
            if rotate:
                write(line, box.left + 1.0 + (1 + 1.5 * row) * size, box.bottom + 1.5, size, rotate=True)
            else:
                write(line, box.left + 1.5, box.top - 1.5 - (1 + 1.5 * row) * size, size)
        continue
    counts[unit] += 1
    top.shapes(layers[unit]).insert(box)

# die, pins as ticks outside the edge in the colour of their interface
top.shapes(outline_layer).insert(db.DPath([die.p1, db.DPoint(die.right, die.bottom), die.p2,
                                           db.DPoint(die.left, die.top), die.p1], 0.4))
pin_units = [("smp_", "u_gather"), ("axi_", "u_axi"), ("mc_", "u_pass"), ("ahb_", "u_regs"), ("irq", "u_regs")]
for name, x, y in pins:
    unit = next((unit for start, unit in pin_units if name.startswith(start)), "other")
    edges = {"west": x - die.left, "east": die.right - x, "south": y - die.bottom, "north": die.top - y}
    edge = min(edges, key=edges.get)
    tick = {"west": db.DBox(die.left - 3.0, y - 0.1, die.left - 0.6, y + 0.1),
            "east": db.DBox(die.right + 0.6, y - 0.1, die.right + 3.0, y + 0.1),
            "south": db.DBox(x - 0.05, die.bottom - 3.0, x + 0.05, die.bottom - 0.6),
            "north": db.DBox(x - 0.05, die.top + 0.6, x + 0.05, die.top + 3.0)}[edge]
    top.shapes(layers[unit]).insert(tick)

# legend beside the die
left = die.right + 12.0
y = die.top - 6.0
write("cells by unit", left, y, 4.0)
write(os.path.basename(def_file), left, y - 6.0, 2.4)
y -= 16.0
for unit, role, _ in units + [other]:
    top.shapes(layers[unit]).insert(db.DBox(left, y - 1.0, left + 6.0, y + 4.0))
    write(f"{unit}  {counts[unit]:,}", left + 9.0, y + 1.8, 2.6)
    write(role, left + 9.0, y - 2.4, 2.2)
    y -= 11.0
top.shapes(macro_layer).insert(db.DBox(left, y - 1.0, left + 6.0, y + 4.0))
write("SRAM macro", left + 9.0, y + 0.4, 2.6)
y -= 10.0
write("pins: ticks outside the die", left, y, 2.2)
write("in the colour of their unit", left, y - 3.4, 2.2)
extent = db.DBox(die.left - 8.0, die.bottom - 8.0, left + 76.0, die.top + 8.0)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "2")
view.set_config("text-color", "#000000")
view.set_config("text-lazy-rendering", "false")
view.show_layout(layout, False)
view.clear_layers()
view.max_hier()

def show(layer, fill, frame, solid=True, width=0):
    node = lay.LayerPropertiesNode()
    node.source = f"{layout.get_info(layer).layer}/0@1"
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = 0 if solid else 1
    node.width = width
    view.insert_layer(view.end_layers(), node)

for unit, _, colour in units + [other]:
    show(layers[unit], colour, colour)
show(macro_layer, 0xffffff, 0x000000, solid=False, width=1)
show(outline_layer, 0x000000, 0x000000)

# a white frame hides the origin dot that the view draws under every text
show(text_layer, 0x000000, 0xffffff)

height = 1900
width = round(height * extent.width() / extent.height())
view.zoom_box(extent)
view.save_image_with_options(png_file, width, height, 2, 1, 1.0, db.DBox(), False)

for unit, _, _ in units + [other]:
    print(f"{unit:10s} {counts[unit]:8d}")
print(f"{png_file}: {width} x {height} px")
