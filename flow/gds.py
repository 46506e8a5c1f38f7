import os
import sys

import klayout.db as db

def_file, gds_file = sys.argv[1:3]
platform = os.environ["PLATFORM_DIR"]
macros = ["fakeram7_64x256", "fakeram_256x64", "fakeram7_256x32"]

# the platform's layer map and reader settings, with the LEF paths made absolute, since the .lyt counts them from
# the folder of the DEF and a GDS streamed from elsewhere would lose its vias
tech = db.Technology()
tech.load(f"{platform}/KLayout/asap7.lyt")
options = tech.load_layout_options
options.lefdef_config.lef_files = [
    f"{platform}/lef/asap7_tech_1x_201209.lef",
    f"{platform}/lef/asap7sc7p5t_28_L_1x_220121a.lef",
    f"{platform}/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
] + [f"{platform}/lef/{macro}.lef" for macro in macros]

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

cells = db.Layout()
for vt in ["L", "SL"]:
    cells.read(f"{platform}/gds/asap7sc7p5t_28_{vt}_220121a.gds")

# each standard cell takes its drawn layout in place of its LEF view, and stays an instance
missing = []
for cell in list(layout.each_cell()):
    name = cell.name
    if cell.cell_index() == top.cell_index() or name.startswith("VIA_"):
        continue
    if cells.has_cell(name):
        cell.clear()
        cell.copy_tree(cells.cell(name))
    elif name in macros:
        # the kit has no layout of the fakeram macros, so they stay empty, as in the stock flow
        cell.clear()
    else:
        missing.append(name)
if missing:
    sys.exit(f"gds: no layout for {len(missing)} cells, first {missing[0]}")

layout.write(gds_file)
print(f"gds: {gds_file} with {layout.cells()} cells, top {top.name}")
