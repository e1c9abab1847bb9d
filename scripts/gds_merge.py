#!/usr/bin/env python3
# GDS merge

import argparse
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell LEFs")
parser.add_argument("--gds", nargs="+", required=True, help="cell layouts")
parser.add_argument("--allow-empty", default="", help="prefix of cells that have no layout")
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# Take the platform's layer map and reader options. The LEF paths in the
# technology file count from the DEF's folder, so they are replaced by the
# given ones, which count from here.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
config = options.lefdef_config
config.paths_relative_to_cwd = True
config.read_lef_with_def = False
config.lef_files = [os.path.abspath(path) for path in args.lef]
config.macro_layout_files = [os.path.abspath(path) for path in args.gds]
config.macro_resolution_mode = 0
options.lefdef_config = config

# Read the DEF, which places each cell's own layout as an instance
print(f"gds: reading {args.def_file}", flush=True)
layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"gds: FAIL, no top cell {args.top}")

# Every placed cell must have a layout, except those allowed empty
empty = []
used = 0
for index in top.each_child_cell():
    cell = layout.cell(index)
    used += 1
    if cell.is_empty() and not (args.allow_empty and cell.name.startswith(args.allow_empty)):
        empty.append(cell.name)
print(f"gds: {top.child_instances()} instances of {used} cells")
if empty:
    sys.exit(f"gds: FAIL, {len(empty)} cells without a layout: {' '.join(sorted(empty)[:10])}")

# Check that the vias came through, on V2 and above, where cells have none
via_shapes = 0
for number in (25, 35, 45, 55, 65, 75):
    layer = layout.find_layer(number, 0)
    if layer is not None:
        via_shapes += sum(1 for _ in top.begin_shapes_rec(layer))
print(f"gds: {via_shapes} via shapes on V2 to V7")
if via_shapes == 0:
    sys.exit("gds: FAIL, no vias on V2 to V7")

# Write the merged layout
layout.write(args.out)
print(f"gds: wrote {args.out}")
