#!/usr/bin/env python3
import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("def_file", help="the final DEF")
parser.add_argument("gds_file", help="the GDS to write")
parser.add_argument("--top", required=True, help="the design's top cell")
parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt) with the layer map")
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell and macro LEFs")
parser.add_argument("--cells", nargs="+", required=True, help="GDS files with the cells' layouts")
parser.add_argument("--allow-empty", default="", help="regular expression for cells that may have no layout")
args = parser.parse_args()

# DEF WITH THE PLATFORM'S LAYER MAP
# The technology file names its LEF relative to its own folder; the LEFs are given here by
# absolute path, because a relative one would count from the DEF's folder and the vias would
# be lost with only a warning.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.abspath(path) for path in args.lef]
lefdef.read_lef_with_def = False
options.lefdef_config = lefdef
layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"the DEF has no cell {args.top}")

# CELL LAYOUTS
# The cells that the DEF made from LEF abstracts are emptied and filled from the GDS files; the
# vias that the DEF made stay.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for path in args.cells:
    layout.read(path)

# TOP CELL ALONE
merged = db.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(args.top)
merged_top.copy_tree(top)
allowed = re.compile(args.allow_empty) if args.allow_empty else None
empty = sorted(cell.name for cell in merged.each_cell()
               if cell.cell_index() != merged_top.cell_index() and cell.is_empty()
               and not (allowed and allowed.fullmatch(cell.name)))
if empty:
    sys.exit(f"cells without a layout: {', '.join(empty[:10])}")
merged.write(args.gds_file)
print(f"wrote {args.gds_file}: {sum(1 for _ in merged.each_cell())} cells")
