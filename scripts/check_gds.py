import sys

import klayout.db as db

path = sys.argv[1]
layout = db.Layout()
layout.read(path)
tops = [cell.name for cell in layout.top_cells()]
if tops != ["mrfc"]:
    sys.exit(f"{path}: top cells {tops}, expected mrfc alone")
box = layout.top_cell().dbbox()
if box.empty() or box.width() <= 0 or box.height() <= 0:
    sys.exit(f"{path}: mrfc is empty")
print(f"gds: top cell mrfc, {box.width():.3f} by {box.height():.3f} um, {layout.cells()} cells")
