import csv
import os
import sys

import klayout.db as db

from def_layout import draw_die, draw_macro, read_def, read_masters, ring, save_picture, write

def_file, table_file, png_file = sys.argv[1:4]
platform = os.environ["PLATFORM_DIR"]

kinds = [
    ("grid", "grid clusters", 0x1f77b4),
    ("reserve", "reserve clusters", 0xd62728),
]
placed_colour = 0xd4d4d4

with open(table_file) as table:
    spares = {row["name"]: row for row in csv.DictReader(table)}
if not spares:
    sys.exit(f"{table_file} lists no spare cells")

sizes, classes = read_masters(platform)
die, cells, _ = read_def(def_file, sizes, classes)

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("mrfc")
placed_layer = layout.layer(1, 0)
cell_layers = {kind: layout.layer(number, 0) for number, (kind, _, _) in enumerate(kinds, start=2)}
ring_layers = {kind: layout.layer(number, 0) for number, (kind, _, _) in enumerate(kinds, start=12)}
macro_layer = layout.layer(50, 0)
outline_layer = layout.layer(51, 0)
text_layer = layout.layer(52, 0)
text = top.shapes(text_layer)




# start cells in grey, macros as outlines, spares by the use of their cluster
clusters = {}
counts = {kind: 0 for kind, _, _ in kinds}
for name, master, box in cells:
    if classes[master] == "BLOCK":
        draw_macro(top.shapes(macro_layer), text, name, box)
    elif name in spares:
        kind = spares[name]["cluster_use"]
        counts[kind] += 1
        top.shapes(cell_layers[kind]).insert(box)
        clusters.setdefault((spares[name]["cluster"], kind), []).append(box)
    else:
        top.shapes(placed_layer).insert(box)
missing = set(spares) - {name for name, _, _ in cells}
if missing:
    sys.exit(f"{len(missing)} spares of the table are not placed in {def_file}, {sorted(missing)[0]} first")

# a cluster is a few um across, so each gets a ring, and a reserve cluster its number, moved down where it would
# cover the number of a reserve cluster beside it
labels = []
centres = {}
for (cluster, kind), boxes in sorted(clusters.items()):
    centre = db.DPoint(sum(box.center().x for box in boxes) / len(boxes), sum(box.center().y for box in boxes) / len(boxes))
    centres[cluster] = centre
    top.shapes(ring_layers[kind]).insert(ring(centre, 4.0 if kind == "reserve" else 3.0, 0.5, 48))
    if kind == "reserve":
        x, y = centre.x + 4.5, centre.y - 1.0
        while any(abs(x - other_x) < 9.0 and abs(y - other_y) < 3.0 for other_x, other_y in labels):
            y -= 3.0
        labels.append((x, y))
        write(text, cluster, x, y, 2.4)
draw_die(top.shapes(outline_layer), die)

# legend beside the die
left = die.right + 12.0
y = die.top - 6.0
write(text, "Spare cells", left, y, 4.0)
write(text, def_file, left, y - 6.0, 2.0)
y -= 20.0
for kind, role, _ in kinds:
    number = len([1 for (_, use) in clusters if use == kind])
    top.shapes(cell_layers[kind]).insert(db.DBox(left, y - 1.0, left + 6.0, y + 4.0))
    write(text, f"{role}  {number}", left + 9.0, y + 1.8, 2.6)
    write(text, f"{counts[kind]:,} cells, each cluster ringed", left + 9.0, y - 2.4, 2.2)
    y -= 11.0
write(text, f"spares  {sum(counts.values()):,}", left, y + 1.8, 2.6)
y -= 11.0
top.shapes(placed_layer).insert(db.DBox(left, y - 1.0, left + 6.0, y + 4.0))
write(text, "cells of mrfc_eco1", left + 9.0, y + 0.4, 2.6)
y -= 11.0
top.shapes(macro_layer).insert(db.DBox(left, y - 1.0, left + 6.0, y + 4.0))
write(text, "SRAM macro", left + 9.0, y + 0.4, 2.6)
y -= 13.0
write(text, "reserves", left, y, 2.6)
reserves = {}
for row in spares.values():
    if row["cluster_use"] == "reserve":
        reserves.setdefault(row["cluster"], set()).update(row["reserves"].split())
for cluster, aims in sorted(reserves.items()):
    y -= 4.0
    place = "AW pins" if {"aw_flops", "aw_inverters"} & aims else "register block" if aims else "no aim"
    write(text, f"{cluster}  {place}", left + 2.0, y, 2.2)

# the register block twice as large, under the legend
y -= 10.0
window = db.DBox(171.0, 90.0, 205.0, 120.0)
scale = 2.0
inset = db.DBox(left, y - window.height() * scale, left + window.width() * scale, y)
write(text, "register block at twice the scale", left, y + 2.0, 2.2)
shift = db.DCplxTrans(scale, 0, False, db.DVector(inset.left - window.left * scale, inset.bottom - window.bottom * scale))
for name, master, box in cells:
    if classes[master] != "BLOCK" and window.contains(box.center()):
        layer = cell_layers[spares[name]["cluster_use"]] if name in spares else placed_layer
        top.shapes(layer).insert(shift * box)
for cluster, centre in centres.items():
    if window.contains(centre) and any(use == "reserve" for (number, use) in clusters if number == cluster):
        spot = shift * centre
        top.shapes(ring_layers["reserve"]).insert(ring(spot, 8.0, 0.8, 48))
        write(text, cluster, spot.x + 8.5, spot.y - 1.0, 2.4)
    elif window.contains(centre):
        top.shapes(ring_layers["grid"]).insert(ring(shift * centre, 6.0, 0.8, 48))
draw_die(top.shapes(outline_layer), inset)
extent = db.DBox(die.left - 8.0, die.bottom - 8.0, left + 84.0, die.top + 8.0)

styles = [(placed_layer, placed_colour, placed_colour, True, 0),
          (macro_layer, 0xffffff, 0x000000, False, 1)]
for kind, _, colour in kinds:
    styles += [(ring_layers[kind], colour, colour, True, 0), (cell_layers[kind], colour, colour, True, 0)]
styles.append((outline_layer, 0x000000, 0x000000, True, 0))

# a white frame hides the origin dot that the view draws under every text
styles.append((text_layer, 0x000000, 0xffffff, True, 0))

height = 1900
width = save_picture(layout, styles, extent, png_file, height)
for kind, role, _ in kinds:
    print(f"{role:18s} {len([1 for (_, use) in clusters if use == kind]):4d} clusters {counts[kind]:5d} cells")
print(f"{png_file}: {width} x {height} px")
