#!/usr/bin/env python3
import argparse
import collections
import hashlib
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--stamp", required=True, help="gds.hash of the merge")
parser.add_argument("--top", required=True)
parser.add_argument("--macros", default="")
parser.add_argument("--views", required=True, help="kit views chosen by flow/kit/views.tcl")
parser.add_argument("--block-lef", action="append", default=[], help="LEF of a hardened block")
parser.add_argument("--empty", default="", help="check a copy with this cell's layout removed, which must fail")
args = parser.parse_args()
faults = []

# merged from this DEF
digest = hashlib.sha256()
with open(args.def_file, "rb") as handle:
    for block in iter(lambda: handle.read(1 << 20), b""):
        digest.update(block)
with open(args.stamp) as handle:
    stamped = {line.split()[1]: line.split()[0] for line in handle if line.strip()}
if digest.hexdigest() not in stamped.values():
    faults.append(f"{args.gds} was not merged from {args.def_file}")

# placed instances of the DEF
units = 1000
placed = {}
in_components = False
with open(args.def_file) as handle:
    for line in handle:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components:
            match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
            if match:
                placed[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)), match.group(5))
masters = collections.Counter(entry[0] for entry in placed.values())

# outlines of the macros and blocks
lef_files = list(args.block_lef)
with open(args.views) as handle:
    for line in handle:
        match = re.match(r"set macro_lef\((\w+)\) (\S+)", line)
        if match and match.group(1) in args.macros.split():
            lef_files.append(match.group(2))
outlines = {}
for lef in lef_files:
    with open(lef) as handle:
        text = handle.read()
    for match in re.finditer(r"MACRO\s+(\S+)(.*?)END\s+\1", text, re.S):
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
        if size:
            outlines[match.group(1)] = (float(size.group(1)), float(size.group(2)))

layout = db.Layout()
layout.read(args.gds)
if args.empty:
    target = layout.cell(args.empty)
    if target is None:
        sys.exit(f"handoff gds: no cell {args.empty} to empty")
    target.clear_shapes()
    target.clear_insts()

top = layout.cell(args.top)
if top is None:
    sys.exit(f"handoff gds: no cell {args.top} in {args.gds}")
if [cell.name for cell in layout.top_cells()] != [args.top]:
    faults.append("top cells: " + " ".join(cell.name for cell in layout.top_cells()))

# every placed master has its layout
found = collections.Counter()
corners = collections.defaultdict(list)
orientations = {0: "N", 1: "W", 2: "S", 3: "E", 4: "FS", 5: "FE", 6: "FN", 7: "FW"}
for instance in top.each_inst():
    name = instance.cell.name
    found[name] += instance.size() if instance.is_regular_array() else 1
    if name in outlines:
        width, height = outlines[name]
        box = db.DBox(0, 0, width, height).transformed(instance.dcplx_trans)
        corners[name].append((round(box.left * units), round(box.bottom * units), orientations[instance.trans.rot]))
for master, count in sorted(masters.items()):
    cell = layout.cell(master)
    if cell is None or cell.bbox().empty():
        faults.append(f"{master}: no layout")
    elif found[master] != count:
        faults.append(f"{master}: {found[master]} instances in the GDS, {count} in the DEF")
for macro in args.macros.split():
    if macro not in masters and layout.cell(macro) is None:
        faults.append(f"{macro}: neither placed nor in the layout")

# A block's layout brings its own copies of kit cells, which the merge
# renames NAME$1. Each must equal the cell of the same name, unless the two
# belong to different kit macros whose layouts use one name for different
# cells; those are listed, since a merge that binds cells by name would join
# them.
copies = 0
apart = []
for cell in layout.each_cell():
    match = re.fullmatch(r"(.+)\$\d+", cell.name)
    if not match:
        continue
    original = layout.cell(match.group(1))
    if original is None:
        faults.append(f"{cell.name}: a renamed copy of no cell")
    elif db.LayoutDiff().compare(original, cell, db.LayoutDiff.SmartCellMapping | db.LayoutDiff.Silent):
        copies += 1
    else:
        owners = [{layout.cell(index).name for index in item.each_parent_cell()} for item in (original, cell)]
        if all(owner and owner <= set(args.macros.split()) for owner in owners) and not owners[0] & owners[1]:
            apart.append(f"{original.name} in {' '.join(sorted(owners[0]))}, {cell.name} in {' '.join(sorted(owners[1]))}")
        else:
            faults.append(f"{cell.name}: differs from {original.name}")

# blocks and macros at their DEF places
for master, (width, height) in sorted(outlines.items()):
    expected = sorted((x, y, orient) for name, x, y, orient in placed.values() if name == master)
    if sorted(corners[master]) != expected:
        faults.append(f"{master}: placed at {sorted(corners[master])[:4]} in the GDS, {expected[:4]} in the DEF")

print(f"handoff gds: {args.gds}, {sum(found.values())} instances of {len(found)} cells, {copies} renamed copies equal to their originals, "
      + ", ".join(f"{name} x{masters[name]}" for name in sorted(outlines) if masters[name]))
for note in apart:
    print(f"handoff gds: note, different cells of one name kept apart: {note}")
for fault in faults:
    print(f"handoff gds: FAIL {fault}")
sys.exit(1 if faults else 0)
