# emory_ide stream out

import os
import re
import sys

import klayout.db as db

flow_dir = os.environ.get("FLOW_DIR", "build/flow")

# Read the list that the finishing stage wrote
paths = {"lef": [], "cells": []}
with open(os.path.join(flow_dir, "final_stream.txt")) as listing:
    for line in listing:
        key, value = line.split(None, 1)
        if key in paths:
            paths[key].append(value.strip())
        else:
            paths[key] = value.strip()

# Read the DEF with the kit's layer map
# LEF paths are given in full, because the technology file counts its own
# from the DEF's folder and a miss only warns, leaving the vias out.
technology = db.Technology()
technology.load(paths["tech"])
options = technology.load_layout_options
options.lefdef_config.lef_files = paths["lef"]
options.lefdef_config.read_lef_with_def = False

# Leave out the DEF's blockages
# They guide placement and routing only. Streamed, the notch blockage becomes
# a shape on a layer of its own over the top level's part of the outline.
options.lefdef_config.produce_placement_blockages = False
options.lefdef_config.produce_blockages = False
layout = db.Layout()
layout.read(paths["def"], options)
top = layout.top_cell()
print(f"gds: read {paths['def']}, top cell {top.name}, {layout.cells()} cells")

# Draw the die boundary as the L if asked
# The database keeps the square DIEAREA, so the notch is cut here as the
# northeast quarter from the square's centre, where the floorplan puts it.
boundary = os.environ.get("GDS_BOUNDARY", "box")
if boundary not in ("box", "outline"):
    print(f"gds: GDS_BOUNDARY is {boundary}, not box or outline")
    sys.exit(1)
if boundary == "outline":
    die_layer = layout.find_layer(235, 0)
    if die_layer is None or top.shapes(die_layer).size() != 1:
        print("gds: no single DIEAREA shape on 235/0")
        sys.exit(1)
    die = db.Region(top.shapes(die_layer))
    if die.is_box():
        square = die.bbox()
        die -= db.Region(db.Box(square.center(), square.p2))
        top.shapes(die_layer).clear()
        top.shapes(die_layer).insert(die)
    print(f"gds: die boundary on 235/0 is the L, {die.area() * layout.dbu ** 2:.1f} um2")

# Collect the macro names of the LEF files
macros = set()
for lef in paths["lef"]:
    with open(lef) as text:
        macros.update(re.findall(r"^MACRO\s+(\S+)", text.read(), re.MULTILINE))

# Load the kit's cell layouts
library = {}
sources = []
for gds in paths["cells"]:
    cells = db.Layout()
    cells.read(gds)
    sources.append(cells)
    for cell in cells.each_cell():
        library.setdefault(cell.name, cell)
print(f"gds: {len(library)} cells in {len(paths['cells'])} libraries")

# Replace each abstract by the cell's own layout
# The SRAMs have no layout in the kit and stay as empty boxes.
replaced = 0
empty = []
missing = []
for cell in list(layout.each_cell()):
    if cell.cell_index() == top.cell_index() or cell.name not in macros:
        continue
    cell.clear()
    if cell.name in library:
        cell.copy_tree(library[cell.name])
        replaced += 1
    elif re.match(r"fakeram", cell.name):
        empty.append(cell.name)
    else:
        missing.append(cell.name)
print(f"gds: {replaced} cells replaced, {len(empty)} left empty ({' '.join(sorted(empty))})")
if missing:
    print(f"gds: no layout for {' '.join(sorted(missing))}")
    sys.exit(1)

layout.cleanup()
layout.write(paths["gds"])
print(f"gds: wrote {paths['gds']}")
