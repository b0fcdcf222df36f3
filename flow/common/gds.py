# GDS of a routed level: its DEF streamed over the layouts of its cells and macros
import os
import sys

import klayout.db as db

def_file, gds_file = sys.argv[1:3]

# Cell layouts
# At the top, the tile's GDS carries its own copies of the kit's cells, which
# are the same as the kit's, so a cell already read keeps its first layout.
cells = db.Layout()
first_wins = db.LoadLayoutOptions()
first_wins.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
for path in os.environ["CELL_GDS"].split():
    cells.read(path, first_wins)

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
# Only the cells placed in the level are checked, since the kit's SRAM
# layouts hold a few empty cells of their own.
empty = sorted({inst.cell.name for inst in top.each_inst() if inst.cell.is_empty()})
if empty:
    sys.exit(f"{def_file}: no layout for {', '.join(empty)}")

# No time stamps, so that the same layout always gives the same file
save = db.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(gds_file, save)
print(f"wrote {gds_file}: top cell {top.name}, {layout.cells()} cells")
