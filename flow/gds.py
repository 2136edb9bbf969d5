#!/usr/bin/env python3
import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--views", required=True, help="kit views chosen by flow/kit/views.tcl")
parser.add_argument("--map", required=True, help="layer map of the kit's LEF and DEF layers")
parser.add_argument("--macros", default="")
parser.add_argument("--block", action="append", default=[], help="NAME:LEF:GDS of a hardened block")
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# kit views
views = {}
with open(args.views) as handle:
    for line in handle:
        match = re.match(r"set (\w+)(?:\(([^)]*)\))? (\S+)", line)
        if match:
            views[(match.group(1), match.group(2))] = match.group(3)


def layout_of(lef):
    gds = re.sub(r"/lef/([^/]+)\.lef$", r"/gds/\1.gds", lef)
    if gds == lef or not os.path.isfile(gds):
        sys.exit(f"gds: no layout beside {lef}")
    return gds


lef_files = [views[("tech_lef", None)], views[("cell_lef", None)]]
gds_files = [layout_of(views[("cell_lef", None)])]
for macro in args.macros.split():
    lef = views[("macro_lef", macro)]
    lef_files.append(lef)
    gds_files.append(layout_of(lef))
for block in args.block:
    name, lef, gds = block.split(":")
    if not os.path.isfile(gds):
        sys.exit(f"gds: no layout of block {name} at {gds}")
    lef_files.append(lef)
    gds_files.append(gds)

# DEF with the cells' own layouts
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = os.path.abspath(args.map)
config.read_lef_with_def = False
config.lef_files = [os.path.abspath(path) for path in lef_files]
config.macro_layout_files = [os.path.abspath(path) for path in gds_files]
config.macro_resolution_mode = 2
config.produce_pins = True
config.produce_labels = True

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"gds: no cell {args.top} in {args.def_file}")

# every placed cell must have its layout
empty = set()
for instance in top.each_inst():
    cell = instance.cell
    if cell.is_empty() or cell.is_ghost_cell():
        empty.add(cell.name)
if empty:
    sys.exit("gds: cells without layout: " + " ".join(sorted(empty)))

# one copy of each kit macro
# A hardened block's layout brings its own copy of the kit's SRAM, which the
# reader renames NAME$1. A copy that is equal to the kit's macro is replaced
# by it and removed, so that the macros keep the kit's names in the merged
# layout. A copy that differs stops the merge.
merged = 0
for name in args.macros.split():
    original = layout.cell(name)
    if original is None:
        continue
    copies = [cell.cell_index() for cell in layout.each_cell() if re.fullmatch(re.escape(name) + r"\$\d+", cell.name)]
    for index in copies:
        cell = layout.cell(index)
        if not db.LayoutDiff().compare(original, cell, db.LayoutDiff.SmartCellMapping | db.LayoutDiff.Silent):
            sys.exit(f"gds: {cell.name} differs from the kit's {name}")
        for parent_index in list(cell.each_parent_cell()):
            parent = layout.cell(parent_index)
            for instance in list(parent.each_inst()):
                if instance.cell_index == cell.cell_index():
                    instance.cell_index = original.cell_index()
        layout.prune_cell(cell.cell_index(), -1)
        merged += 1
for cell in layout.each_cell():
    for name in args.macros.split():
        if re.fullmatch(re.escape(name) + r"\$\d+", cell.name):
            sys.exit(f"gds: copy {cell.name} is left in the layout")
print(f"gds: {merged} copies of kit macros replaced by the kit's own")

layout.write(args.out)
print(f"gds: {args.out}, {len(gds_files)} layouts merged, {top.child_instances()} instances")
