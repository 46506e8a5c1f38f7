import csv
import os
import sys

import klayout.db as db

from def_layout import draw_die, draw_macro, read_def, read_masters, ring, save_picture, write

final_def, table_file, png_file = sys.argv[1:4]
platform = os.environ["PLATFORM_DIR"]

kinds = [
    ("flops", "registers (SDFHx1)", 0xd62728),
    ("gates", "logic and port inverters", 0x1f77b4),
    ("repeaters", "buffers of the core copy", 0xff7f0e),
    ("hold", "hold cells in scan links", 0x9467bd),
]
start_colour = 0xd4d4d4
unused_colour = 0x8fbf8f

with open(table_file) as text:
    used = {row["spare"]: row for row in csv.DictReader(text, delimiter="\t")}
if not used:
    sys.exit(f"{table_file}: no used spare")

sizes, classes = read_masters(platform)
die, cells, _ = read_def(final_def, sizes, classes)


def kind_of(row):
    master = row["master"]
    if master.startswith("SDFH"):
        return "flops"
    if master.startswith("HB"):
        return "hold"
    if master.startswith("BUF"):
        return "repeaters"
    return "gates"


layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("mrfc")
start_layer = layout.layer(1, 0)
unused_layer = layout.layer(2, 0)
cell_layers = {kind: layout.layer(number, 0) for number, (kind, _, _) in enumerate(kinds, start=3)}
ring_layers = {kind: layout.layer(number, 0) for number, (kind, _, _) in enumerate(kinds, start=13)}
macro_layer = layout.layer(50, 0)
outline_layer = layout.layer(51, 0)
text_layer = layout.layer(52, 0)
text = top.shapes(text_layer)




# start cells in grey, unused spares in green, used spares by kind, macros as outlines
counts = {kind: 0 for kind in cell_layers}
start_count = 0
unused_count = 0
found = set()
for name, master, box in cells:
    if classes[master] == "BLOCK":
        draw_macro(top.shapes(macro_layer), text, name, box)
    elif name in used:
        kind = kind_of(used[name])
        counts[kind] += 1
        found.add(name)
        top.shapes(cell_layers[kind]).insert(box)
        top.shapes(ring_layers[kind]).insert(ring(box.center()))
    elif name.startswith("spare_"):
        unused_count += 1
        top.shapes(unused_layer).insert(box)
    else:
        start_count += 1
        top.shapes(start_layer).insert(box)
missing = sorted(set(used) - found)
if missing:
    sys.exit(f"{final_def}: used spares not placed: {' '.join(missing)}")
draw_die(top.shapes(outline_layer), die)

# legend beside the die
left = die.right + 12.0
y = die.top - 6.0
write(text, "ECO 2 spares", left, y, 4.0)
write(text, f"final {final_def}", left, y - 6.0, 2.0)
y -= 16.0
for kind, role, _ in kinds:
    top.shapes(cell_layers[kind]).insert(db.DBox(left, y - 1.0, left + 6.0, y + 4.0))
    write(text, f"{kind}  {counts[kind]:,}", left + 9.0, y + 1.8, 2.6)
    write(text, role, left + 9.0, y - 2.4, 2.2)
    y -= 11.0
write(text, f"used  {len(used):,}, each ringed", left, y + 1.8, 2.6)
write(text, "in the colour of its kind", left, y - 2.4, 2.2)
y -= 13.0
top.shapes(unused_layer).insert(db.DBox(left, y - 1.0, left + 6.0, y + 4.0))
write(text, f"unused spares  {unused_count:,}", left + 9.0, y + 0.4, 2.6)
y -= 11.0
top.shapes(start_layer).insert(db.DBox(left, y - 1.0, left + 6.0, y + 4.0))
write(text, f"other cells  {start_count:,}", left + 9.0, y + 0.4, 2.6)
y -= 11.0
top.shapes(macro_layer).insert(db.DBox(left, y - 1.0, left + 6.0, y + 4.0))
write(text, "SRAM macro", left + 9.0, y + 0.4, 2.6)
extent = db.DBox(die.left - 8.0, die.bottom - 8.0, left + 76.0, die.top + 8.0)

styles = [(start_layer, start_colour, start_colour, True, 0),
          (unused_layer, unused_colour, unused_colour, True, 0),
          (macro_layer, 0xffffff, 0x000000, False, 1)]

# flops last, on top of the rest
for kind, _, colour in reversed(kinds):
    styles += [(ring_layers[kind], colour, colour, True, 0), (cell_layers[kind], colour, colour, True, 0)]
styles.append((outline_layer, 0x000000, 0x000000, True, 0))

# a white frame hides the origin dot that the view draws under every text
styles.append((text_layer, 0x000000, 0xffffff, True, 0))

height = 1900
width = save_picture(layout, styles, extent, png_file, height)

print(f"{'other':10s} {start_count:8d}")
print(f"{'unused':10s} {unused_count:8d}")
for kind, _, _ in kinds:
    print(f"{kind:10s} {counts[kind]:8d}")
print(f"{png_file}: {width} x {height} px")
