# GDS of a routed level: its DEF streamed over the kit's cell layouts
import os
import sys

import klayout.db as db

def_file, gds_file = sys.argv[1:3]

# Cell layouts
cells = db.Layout()
for path in os.environ["CELL_GDS"].split():
    cells.read(path)

# DEF reader
# The LEF files are named with full paths, so the vias don't depend on the
# folder that the DEF lies in. LEF geometry never stands in for a cell: a
# cell that has no layout is left empty and stops the merge below.
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.environ["TECH_LEF"], *os.environ["CELL_LEF"].split()]
config.read_lef_with_def = False
config.map_file = os.environ["LAYER_MAP"]
config.create_other_layers = False
config.macro_resolution_mode = 2
config.macro_layouts = [cells]
options.lefdef_config = config

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Every placed cell needs its layout
empty = sorted(
    cell.name
    for cell in layout.each_cell()
    if cell.cell_index() != top.cell_index() and cell.is_empty()
)
if empty:
    sys.exit(f"{def_file}: no layout for {', '.join(empty)}")

layout.write(gds_file)
print(f"wrote {gds_file}: top cell {top.name}, {layout.cells()} cells")
