# Layout stream

import sys

import pya

settings = {name: globals()[name] for name in ("def", "out", "map", "lefs", "cells")}

# Read the routed DEF with every cell left empty, to be filled from its GDS
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = settings["map"]
config.lef_files = settings["lefs"].split()
config.read_lef_with_def = False
config.macro_resolution_mode = 2
layout = pya.Layout()
print(f"reading {settings['def']}")
layout.read(settings["def"], options)
top = layout.top_cell()
print(f"top cell {top.name}, {top.child_instances()} instances")

# Fill the cells from the kit's GDS
used = {layout.cell(index).name for index in top.each_child_cell()}
for path in settings["cells"].split():
    print(f"reading {path}")
    layout.read(path)

# Drop the library cells that the design does not use
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

# Refuse a cell left without a layout
empty = sorted(name for name in used if layout.cell(name).is_empty())
if empty:
    print(f"cells without a layout: {' '.join(empty)}")
    sys.exit(1)

layout.write(settings["out"])
print(f"wrote {settings['out']}: {len(used)} cells, top {top.name}")
