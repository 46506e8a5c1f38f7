import re
import sys
from collections import Counter

import klayout.db as db

path, def_file = sys.argv[1:3]
misses = []

# macros and die of the DEF
macros = Counter()
units = 1000
die = None
with open(def_file) as lines:
    for line in lines:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            die = [value / units for value in numbers]
        else:
            found = re.match(r"\s+- \S+ (fakeram\S+) ", line)
            if found:
                macros[found.group(1)] += 1
        if line.startswith("END COMPONENTS"):
            break

layout = db.Layout()
layout.read(path)
tops = [cell.name for cell in layout.top_cells()]
if tops != ["mrfc"]:
    sys.exit(f"check_gds: {path} has the top cells {tops}, not mrfc alone")
top = layout.top_cell()
box = top.dbbox()
if abs(box.width() - (die[2] - die[0])) > 0.001 or abs(box.height() - (die[3] - die[1])) > 0.001:
    misses.append(f"mrfc is {box.width():.3f} by {box.height():.3f} um, the DEF's die {die[2] - die[0]:.3f} by {die[3] - die[1]:.3f}")

# each macro merged: a cell with shapes, placed as often as in the DEF
placed = Counter()
for instance in top.each_inst():
    placed[instance.cell.name] += instance.size()
for macro, count in sorted(macros.items()):
    cell = layout.cell(macro)
    if cell is None:
        misses.append(f"macro {macro} has no cell")
        continue
    if cell.is_empty() or cell.bbox().empty():
        misses.append(f"macro cell {macro} is empty")
    if placed[macro] != count:
        misses.append(f"macro {macro} is placed {placed[macro]} times, {count} times in the DEF")

for miss in misses:
    print(f"MISS: {miss}")
if misses:
    sys.exit(f"check_gds: {len(misses)} misses in {path}")
print(f"gds: top cell mrfc, {box.width():.3f} by {box.height():.3f} um, {layout.cells()} cells, macros "
      + ", ".join(f"{macro} x{count}" for macro, count in sorted(macros.items())))
