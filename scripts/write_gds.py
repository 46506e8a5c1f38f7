import os
import sys

import klayout.db as db

source, target = sys.argv[1:3]
platform = os.environ["PLATFORM_DIR"]
macros = ["fakeram7_64x256", "fakeram_256x64", "fakeram7_256x32"]

layout = db.Layout()
layout.read(source)

# The kit has no drawn layout of the fakeram macros, so each macro cell takes the outline, pin shapes and
# labels of its LEF, on the pin and label layers of the layer map, where the memory's own layout is to go.
tech = db.Technology()
tech.load(f"{platform}/KLayout/asap7.lyt")
options = tech.load_layout_options
options.lefdef_config.lef_files = []
for macro in macros:
    cell = layout.cell(macro)
    if cell is None:
        sys.exit(f"{source}: no cell {macro}")
    if not cell.is_empty():
        continue
    abstract = db.Layout()
    abstract.read(f"{platform}/lef/{macro}.lef", options)
    cell.copy_tree(abstract.cell(macro))

layout.write(target)
print(f"gds: {target}, macro cells merged from their abstracts")
