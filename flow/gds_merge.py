import re
import sys

import klayout.db as db

# Arguments come as KLayout variables (klayout -zz -rd NAME=VALUE)
design_def = globals()["def"]
technology_file = globals()["technology"]
lef_files = globals()["lefs"].split()
gds_files = globals()["gds"].split()
allow_empty = re.compile(globals()["allow_empty"])
top_name = globals()["top"]
output = globals()["out"]

# READ THE ROUTED DEF
# The platform's technology gives the layer map; the LEF list is replaced
# by absolute paths, since its own are relative to the flow's folder.
technology = db.Technology()
technology.load(technology_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
layout = db.Layout()
layout.read(design_def, options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"gds: {design_def} has no cell {top_name}")

# CELL LAYOUTS
# The LEF abstracts of the drawn cells and of the macros without a layout
# are cleared, and the kit's drawn cells are read in their place. Vias
# stay as the DEF made them.
drawn = set()
for gds_file in gds_files:
    library = db.Layout()
    library.read(gds_file)
    drawn.update(cell.name for cell in library.each_cell())
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and (cell.name in drawn or allow_empty.match(cell.name)):
        cell.clear()
for gds_file in gds_files:
    layout.read(gds_file)

# Every cell the design uses must have a layout, except the macros that
# the kit ships without one.
missing = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and not allow_empty.match(cell.name):
        missing.append(cell.name)
if missing:
    sys.exit("gds: no layout for " + " ".join(sorted(missing)))

# Only the design's own tree is written
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.delete_cell_rec(cell.cell_index())
layout.write(output)
print(f"gds: {output} written, {len(list(top.called_cells()))} cells under {top_name}")
