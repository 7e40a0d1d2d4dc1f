#!/usr/bin/env python3
# ======================================================================
# stream.py : routed DEF to GDS with the kit's cell layouts
# ======================================================================

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db

parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS, with each cell kept as an instance of its layout.")
parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
parser.add_argument("--top", required=True, help="name of the design")
parser.add_argument("--tech", required=True, help="KLayout technology file with the kit's layer map")
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cell and macro LEFs")
parser.add_argument("--cells", nargs="+", required=True, help="GDS files of the cells")
parser.add_argument("--empty", default="^$", help="cells that may have no layout, as a regular expression")
parser.add_argument("--out", required=True, help="GDS to write")
args = parser.parse_args()

# ----------------------------------------------------------------------
# DEF with the kit's layer map
# ----------------------------------------------------------------------
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [str(Path(path).resolve()) for path in args.lef]
lefdef.read_lef_with_def = False
lefdef.produce_placement_blockages = False
lefdef.produce_regions = False

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)

# ----------------------------------------------------------------------
# Cell layouts
# ----------------------------------------------------------------------
# The reader draws each cell from its LEF. Those views are emptied and
# the kit's layouts read over them. Via cells stay as the DEF made them.
library_cells = set()
for path in args.cells:
    library = db.Layout()
    library.read(path)
    library_cells.update(cell.name for cell in library.each_cell())

empty = re.compile(args.empty)
placed = {layout.cell(index).name for index in top.each_child_cell()}
for name in placed:
    if name in library_cells or empty.search(name):
        layout.cell(name).clear()
for path in args.cells:
    layout.read(path)

# Library cells that the design does not place are dropped.
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

# Via cells come from the DEF, under the reader's prefix.
missing = sorted(name for name in placed
                 if not name.startswith("VIA_") and layout.cell(name).is_empty() and not empty.search(name))
if missing:
    sys.exit(f"stream: no layout for {', '.join(missing[:5])}")

# No time stamps, so that the same layout always gives the same file.
save = db.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(args.out, save)
print(f"stream: {args.out}, {len(placed)} cells under {args.top}, database unit {layout.dbu} um")
