import os
import re
import sys

import klayout.db as db

from def_layout import draw_die, draw_macro, read_def, read_masters, save_picture, write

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

sizes, classes = read_masters(platform)
die, cells, pins = read_def(def_file, sizes, classes)

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("mrfc")
layers = {}
for number, (unit, _, _) in enumerate(units + [other], start=1):
    layers[unit] = layout.layer(number, 0)
macro_layer = layout.layer(50, 0)
outline_layer = layout.layer(51, 0)
text_layer = layout.layer(52, 0)

text = top.shapes(text_layer)

# cells by unit, macros as outlines with their names
counts = {unit: 0 for unit in layers}
for name, master, box in cells:
    prefix = re.match(r"(u_[a-z0-9]+)[./]", name)
    unit = prefix.group(1) if prefix and prefix.group(1) in layers else "other"
    if classes[master] == "BLOCK":
        draw_macro(top.shapes(macro_layer), text, name, box)
        continue
    counts[unit] += 1
    top.shapes(layers[unit]).insert(box)

# die, pins as ticks outside the edge in the colour of their interface
draw_die(top.shapes(outline_layer), die)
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
write(text, "cells by unit", left, y, 4.0)
write(text, os.path.basename(def_file), left, y - 6.0, 2.4)
y -= 16.0
for unit, role, _ in units + [other]:
    top.shapes(layers[unit]).insert(db.DBox(left, y - 1.0, left + 6.0, y + 4.0))
    write(text, f"{unit}  {counts[unit]:,}", left + 9.0, y + 1.8, 2.6)
    write(text, role, left + 9.0, y - 2.4, 2.2)
    y -= 11.0
top.shapes(macro_layer).insert(db.DBox(left, y - 1.0, left + 6.0, y + 4.0))
write(text, "SRAM macro", left + 9.0, y + 0.4, 2.6)
y -= 10.0
write(text, "pins: ticks outside the die", left, y, 2.2)
write(text, "in the colour of their unit", left, y - 3.4, 2.2)
extent = db.DBox(die.left - 8.0, die.bottom - 8.0, left + 76.0, die.top + 8.0)

styles = [(layers[unit], colour, colour, True, 0) for unit, _, colour in units + [other]]
styles.append((macro_layer, 0xffffff, 0x000000, False, 1))
styles.append((outline_layer, 0x000000, 0x000000, True, 0))

# a white frame hides the origin dot that the view draws under every text
styles.append((text_layer, 0x000000, 0xffffff, True, 0))

height = 1900
width = save_picture(layout, styles, extent, png_file, height)

for unit, _, _ in units + [other]:
    print(f"{unit:10s} {counts[unit]:8d}")
print(f"{png_file}: {width} x {height} px")
