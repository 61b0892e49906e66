#!/usr/bin/env python3
"""Stream a routed DEF to GDS, with the cells' layouts merged in by KLayout."""
import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology (.lyt)")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--allow-empty", default="", help="cells that may stay without layout")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# The .lyt names its LEF relative to the DEF's folder, and a DEF streamed from elsewhere then loses its
# vias with only a warning. The LEFs are given with absolute paths instead, and the LEF views that sit
# beside the DEF (the block's own abstract) are not read.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"gds: {args.def_file} has no cell {args.top}")

# Cells keep their names and take their shapes from the GDS, except the DEF's own vias
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in args.gds:
    layout.read(path)

merged = db.Layout()
merged.dbu = layout.dbu
merged.create_cell(args.top).copy_tree(top)

errors = 0
allowed = re.compile(args.allow_empty) if args.allow_empty else None
for cell in merged.each_cell():
    if cell.is_empty():
        if allowed and allowed.fullmatch(cell.name):
            print(f"gds: {cell.name} has no layout, as allowed")
        else:
            print(f"gds: {cell.name} has no layout")
            errors += 1
    if cell.name != args.top and cell.parent_cells() == 0:
        print(f"gds: {cell.name} is placed nowhere")
        errors += 1
if errors:
    sys.exit(f"gds: {errors} faults, nothing written")

merged.write(args.out)
print(f"gds: {args.out}, {sum(1 for _ in merged.each_cell())} cells")
