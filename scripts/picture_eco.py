import os
import sys

import klayout.db as db

from def_layout import draw_die, draw_macro, read_def, read_masters, ring, save_picture, write

start_def, final_def, png_file = sys.argv[1:4]
platform = os.environ["PLATFORM_DIR"]

kinds = [
    ("registers", "new scan flops (SDFH)", 0xd62728),
    ("gates", "logic of the change (eco1_gate_)", 0x1f77b4),
    ("buffers", "buffers of the timing repair", 0xff7f0e),
]
released_colour = 0xd4d4d4

sizes, classes = read_masters(platform)
_, start_cells, _ = read_def(start_def, sizes, classes)
die, cells, _ = read_def(final_def, sizes, classes)

# removed, moved and resized cells against the start
released = {name: (master, box) for name, master, box in start_cells}
final_names = {name for name, _, _ in cells}
removed = [(name, master, box) for name, master, box in start_cells if name not in final_names]
moved = 0
resized = 0
for name, master, box in cells:
    if name in released:
        moved += released[name][1].p1 != box.p1
        resized += released[name][0] != master

def kind_of(name, master):
    if master.startswith("SDFH"):
        return "registers"
    if name.startswith("eco1_gate_"):
        return "gates"
    return "buffers"

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("mrfc")
released_layer = layout.layer(1, 0)
cell_layers = {kind: layout.layer(number, 0) for number, (kind, _, _) in enumerate(kinds, start=2)}
ring_layers = {kind: layout.layer(number, 0) for number, (kind, _, _) in enumerate(kinds, start=12)}
removed_layer = layout.layer(20, 0)
macro_layer = layout.layer(50, 0)
outline_layer = layout.layer(51, 0)
text_layer = layout.layer(52, 0)

text = top.shapes(text_layer)


# released cells in grey, macros as outlines, new cells by kind
counts = {kind: 0 for kind in cell_layers}
released_count = 0
for name, master, box in cells:
    if classes[master] == "BLOCK":
        draw_macro(top.shapes(macro_layer), text, name, box)
    elif name in released:
        released_count += 1
        top.shapes(released_layer).insert(box)
    else:
        kind = kind_of(name, master)
        counts[kind] += 1
        top.shapes(cell_layers[kind]).insert(box)
        top.shapes(ring_layers[kind]).insert(ring(box.center()))
for name, master, box in removed:
    centre = box.center()
    top.shapes(removed_layer).insert(db.DBox(centre.x - 1.5, centre.y - 1.5, centre.x + 1.5, centre.y + 1.5))
draw_die(top.shapes(outline_layer), die)

# legend beside the die
left = die.right + 12.0
y = die.top - 6.0
write(text, "ECO 1 cells", left, y, 4.0)
write(text, f"start {start_def}", left, y - 6.0, 2.0)
write(text, f"final {final_def}", left, y - 9.5, 2.0)
y -= 20.0
for kind, role, _ in kinds:
    top.shapes(cell_layers[kind]).insert(db.DBox(left, y - 1.0, left + 6.0, y + 4.0))
    write(text, f"{kind}  {counts[kind]:,}", left + 9.0, y + 1.8, 2.6)
    write(text, role, left + 9.0, y - 2.4, 2.2)
    y -= 11.0
added = sum(counts.values())
write(text, f"added  {added:,}, each ringed", left, y + 1.8, 2.6)
write(text, "in the colour of its kind", left, y - 2.4, 2.2)
y -= 13.0
top.shapes(released_layer).insert(db.DBox(left, y - 1.0, left + 6.0, y + 4.0))
write(text, f"released  {released_count:,}", left + 9.0, y + 1.8, 2.6)
write(text, f"moved {moved}, resized {resized}", left + 9.0, y - 2.4, 2.2)
y -= 11.0
top.shapes(macro_layer).insert(db.DBox(left, y - 1.0, left + 6.0, y + 4.0))
write(text, "SRAM macro", left + 9.0, y + 0.4, 2.6)
y -= 11.0
top.shapes(removed_layer).insert(db.DBox(left + 1.5, y, left + 4.5, y + 3.0))
write(text, f"removed  {len(removed)}", left + 9.0, y + 0.4, 2.6)
for name, master, _ in removed:
    y -= 4.0
    write(text, f"{name}  {master}", left + 9.0, y + 0.4, 2.2)
extent = db.DBox(die.left - 8.0, die.bottom - 8.0, left + 76.0, die.top + 8.0)

styles = [(released_layer, released_colour, released_colour, True, 0),
          (macro_layer, 0xffffff, 0x000000, False, 1)]

# registers last, on top of the gates and buffers
for kind, _, colour in reversed(kinds):
    styles += [(ring_layers[kind], colour, colour, True, 0), (cell_layers[kind], colour, colour, True, 0)]
styles.append((removed_layer, 0xffffff, 0x000000, False, 2))
styles.append((outline_layer, 0x000000, 0x000000, True, 0))

# a white frame hides the origin dot that the view draws under every text
styles.append((text_layer, 0x000000, 0xffffff, True, 0))

height = 1900
width = save_picture(layout, styles, extent, png_file, height)

print(f"{'released':10s} {released_count:8d}")
for kind, _, _ in kinds:
    print(f"{kind:10s} {counts[kind]:8d}")
print(f"{'added':10s} {added:8d}")
print(f"{'removed':10s} {len(removed):8d}")
print(f"{'moved':10s} {moved:8d}")
print(f"{'resized':10s} {resized:8d}")
for name, master, _ in removed:
    print(f"removed {name} {master}")
print(f"{png_file}: {width} x {height} px")
