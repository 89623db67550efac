#!/usr/bin/env python3
# ============================================================================
# stream_gds.py : GDS of a routed level from its DEF
# ============================================================================
#
# usage: stream_gds.py DEF GDS --lef LEF... --gds GDS...
#
# Reads the DEF with the kit's KLayout technology and layer map, replaces
# every cell's LEF view with its layout from the kit's GDS, and writes the
# level's top cell and what it holds. LEF paths are given whole, because a
# technology's own LEF paths count from the DEF's folder.

import argparse
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("gds_file")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
arguments = parser.parse_args()

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")

# Technology and layer map
technology = db.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
options.lefdef_config.map_file = os.path.join(platform, "sg13g2.map")
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.lef_files = [os.path.abspath(path) for path in arguments.lef]

# DEF with LEF views, then the cells' layouts in their place
layout = db.Layout()
layout.read(arguments.def_file, options)
top_cells = layout.top_cells()
if len(top_cells) != 1:
    sys.exit(f"stream_gds.py: {len(top_cells)} top cells in {arguments.def_file}")
top = top_cells[0]

masters = set()
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        masters.add(cell.name)
        cell.clear()
# A hardened block's layout holds its own copies of the kit's cells, so a
# cell that is read again replaces the first copy instead of doubling it
replace = db.LoadLayoutOptions()
replace.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
for path in arguments.gds:
    layout.read(path, replace)

# Top cell alone, with every cell that it places. Some of the SRAM's own
# cells are empty in the kit's layout, so only the placed masters must have
# shapes.
result = db.Layout()
result.dbu = layout.dbu
result.create_cell(top.name).copy_tree(top)

errors = 0
for cell in result.each_cell():
    if cell.name in masters and cell.is_empty():
        print(f"stream_gds.py: cell {cell.name} has no layout")
        errors += 1
    if cell.name != top.name and cell.parent_cells() == 0:
        print(f"stream_gds.py: cell {cell.name} is placed nowhere")
        errors += 1
if errors:
    sys.exit(1)

result.write(arguments.gds_file)
print(f"stream_gds.py: {arguments.gds_file} written, top cell {top.name}, {result.cells()} cells")
