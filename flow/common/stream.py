# GDS stream of a routed level

import re
import sys

import pya

design_def = globals()["def"]
lefs = lefs.split()
cell_gds = cell_gds.split()
block_gds = block_gds.split()

# Read the DEF with the platform's layer map, taking every cell from its GDS
tech = pya.Technology()
tech.load(tech_file)
options = tech.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.macro_resolution_mode = 2
layout = pya.Layout()
layout.read(design_def, options)
top = layout.top_cell()
print(f"stream: read {design_def}, top cell {top.name}")

# Fill the cells from the libraries, then the partitions. A cell that is
# already drawn keeps its shapes, so that shared cells are not drawn twice.
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for path in cell_gds + block_gds:
    layout.read(path, merge)
    print(f"stream: merged {path}")

# Stop on a cell without shapes, but for the memories, which have no layout
empty = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and not re.fullmatch(allow_empty, cell.name):
        empty.append(cell.name)
if empty:
    print(f"stream: {len(empty)} cells have no layout, such as {empty[0]}")
    sys.exit(1)

save = pya.SaveLayoutOptions()
save.select_cell(top.cell_index())
layout.write(out, save)
print(f"stream: wrote {out} with {len(list(top.called_cells()))} cells below {top.name}")
