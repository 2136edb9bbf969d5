#!/usr/bin/env python3
"""Lists the GDS layers on which two layouts of one top differ.

The top cell's own shapes are compared layer by layer as sets of polygons,
and its instances as sets of cell, place and orientation. Every cell below
the top must be the same in both files, which holds for an ECO that places
nothing. The kit's layer names are read from its layer map.
"""

import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--before", required=True)
parser.add_argument("--after", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--map", required=True, help="the kit's map of LEF and DEF layers to GDS layers")
parser.add_argument("--out", required=True)
args = parser.parse_args()


def stop(message):
    print(f"mask_diff: {message}", file=sys.stderr)
    sys.exit(1)


names = {}
for line in open(args.map):
    words = line.split()
    if len(words) >= 4 and not line.startswith("#"):
        names.setdefault((int(words[2]), int(words[3])), words[0])


def read(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(args.top)
    if top is None:
        stop(f"{path} has no cell {args.top}")
    shapes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        polygons = set()
        for shape in top.shapes(index).each():
            if shape.is_text():
                polygons.add(("text", shape.text_string, str(shape.text_trans)))
            else:
                polygons.add(str(shape.polygon))
        if polygons:
            shapes[(info.layer, info.datatype)] = polygons
    instances = set()
    for instance in top.each_inst():
        instances.add((instance.cell.name, str(instance.trans), instance.is_regular_array()))
    children = {}
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index():
            children[cell.name] = cell
    return layout, shapes, instances, children


before_layout, before_shapes, before_instances, before_children = read(args.before)
after_layout, after_shapes, after_instances, after_children = read(args.after)

# The DEF's vias are cells of their own, named VIA_..., placed in the top.
# A via that differs counts on each layer it draws on; any other cell that
# differs is a change of the base layers.
lines = []
via_layers = {}
for instance in sorted(before_instances ^ after_instances):
    name = instance[0]
    if not name.startswith("VIA"):
        lines.append(f"instances differ: {name} at {instance[1]}")
        continue
    layout = after_layout if instance in after_instances else before_layout
    cell = layout.cell(name)
    for index in layout.layer_indexes():
        if not cell.shapes(index).is_empty():
            info = layout.get_info(index)
            key = (info.layer, info.datatype)
            via_layers[key] = via_layers.get(key, 0) + 1
if set(before_children) != set(after_children):
    lines.append("the cells below the top differ: " + " ".join(sorted(set(before_children) ^ set(after_children))[:10]))
else:
    for name, cell in before_children.items():
        other = after_children[name]
        if cell.bbox() != other.bbox():
            lines.append(f"cell {name} differs")

changed = []
for key in sorted(set(before_shapes) | set(after_shapes) | set(via_layers)):
    old = before_shapes.get(key, set())
    new = after_shapes.get(key, set())
    if old != new or key in via_layers:
        name = names.get(key, "?")
        changed.append(name)
        lines.append(f"layer {key[0]}/{key[1]} {name}: {len(new - old)} shapes added, {len(old - new)} removed, "
                     f"{via_layers.get(key, 0)} vias added or removed")
unchanged = len(set(before_shapes) | set(after_shapes)) - len(changed)
lines.append(f"layers with changed shapes: {' '.join(changed) if changed else 'none'}; "
             f"{unchanged} layers of the top cell unchanged")
with open(args.out, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines))
if any(line.startswith(("instances differ", "the cells below", "cell ")) for line in lines):
    print("mask_diff: FAIL, cells or base layers differ")
    sys.exit(1)
