#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import Counter, defaultdict

BUFFER = r"sg13g2_(buf|inv)_\d+$"

# class, instance name, master name; the first match wins
RULES = [
    ("spare cells", r"spare_", r""),
    ("tree buffers", r"(clkbuf_|clkload|clk_)", BUFFER),
    ("clock gates", r"", r"sg13g2_s?lgcp_"),
    ("flip-flops", r"", r"sg13g2_(sdf|dfr)"),
    ("hold cells", r"(hold\d+$|port_buffer_|scan_chain_delay_)", r"sg13g2_(buf_\d+|dlygate\w+)$"),
    ("repair buffers", r"(rebuffer|split|fanout|load_slew|max_cap|max_length|wire|input|output)\d+$|scan_chain_buffer_",
     BUFFER),
    ("repair gates", r"remap\d+$", r"sg13g2_"),
    ("tie cells", r"", r"sg13g2_tie(lo|hi)$"),
    ("logic", r"(_\d+_$|[^$]*\$)", r"sg13g2_"),
]
LEF_CLASSES = {"CORE SPACER": "fill", "CORE WELLTAP": "tap, antenna and endcap cells",
               "CORE ANTENNACELL": "tap, antenna and endcap cells", "ENDCAP": "tap, antenna and endcap cells"}
CELL_CLASSES = [rule[0] for rule in RULES] + ["tap, antenna and endcap cells"]

STORAGE_GROUPS = {
    "azi_top": [
        ("ingest port and FIFO", r"u_ingest_(fifo|port)\."),
        ("settings banks (configuration decoder)", r"u_decoder\."),
        ("router stages", r"u_router\."),
        ("solver storage", r"u_solver\."),
        ("sequencer, broadcast, weight table, table control", r"u_(sequencer|broadcast|weight_table|table_control)\."),
        ("links to the partitions", r"(part|res)_"),
        ("merger FIFO and registers", r"u_merger\."),
    ],
    "azi_part": [
        ("tap fetch", r"u_fetch\."),
        ("MAC array", r"u_mac\."),
        ("output", r"u_output\."),
        ("pin registers", r"(wt|lb|tap|cfg|res)_"),
    ],
}


def fail(text):
    print(f"area breakdown: {text}", file=sys.stderr)
    sys.exit(1)


def read_lef(path, masters, sites):
    if not os.path.isfile(path):
        fail(f"no LEF {path}")
    with open(path) as handle:
        text = re.sub(r"(?s)\nPROPERTYDEFINITIONS.*?\nEND PROPERTYDEFINITIONS", "", handle.read())
    for site, body in re.findall(r"(?ms)^SITE\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text):
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
        sites[site] = (float(size.group(1)), float(size.group(2)))
    for macro, body in re.findall(r"(?ms)^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text):
        kind = re.search(r"(?m)^\s*CLASS\s+([^;]*?)\s*;", body)
        size = re.search(r"(?m)^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
        masters[macro] = {"class": kind.group(1) if kind else "", "size": size and (float(size.group(1)), float(size.group(2))),
                          "outputs": set(re.findall(r"(?m)^\s*PIN\s+(\S+)\s*\n\s*DIRECTION\s+OUTPUT", body))}


def read_views(path):
    if not os.path.isfile(path):
        fail(f"no kit view list {path}")
    with open(path) as handle:
        paths = re.findall(r"(?m)^set (?:cell_lef|macro_lef\(\S+\)) (\S+)", handle.read())
    return paths or fail(f"{path} names no LEF")


def read_def(path):
    if not os.path.isfile(path):
        fail(f"no DEF {path}")
    design = {"components": {}, "rows": [], "blockages": [], "nets": [], "obstructions": 0}
    section = declared = net = None
    skipped = ("VIAS", "NONDEFAULTRULES", "PINS", "SPECIALNETS", "PROPERTYDEFINITIONS", "GROUPS", "REGIONS")
    point = r"\( (-?\d+) (-?\d+) \)"
    # a turned cell would swap its width and height, and none is expected
    component = re.compile(rf"- (\S+) (\S+) (?:\+ SOURCE \w+ )?\+ (PLACED|FIXED|COVER) {point} F?[NS] ;$")
    with open(path) as handle:
        for line_number, line in enumerate(handle, start=1):
            text = line.strip()
            words = text.split()
            if not words:
                continue
            if section and words[:2] == ["END", section]:
                found = {"COMPONENTS": len(design["components"]), "NETS": len(design["nets"]),
                         "BLOCKAGES": len(design["blockages"]) + design["obstructions"]}.get(section, declared)
                if found != declared:
                    fail(f"{path}: {declared} {section.lower()} declared, {found} read")
                section = None
            elif section in skipped:
                continue
            elif section == "COMPONENTS":
                match = component.match(text)
                if not match:
                    fail(f"{path}:{line_number}: unparsed component line: {text[:80]}")
                name, master, _, x, y = match.groups()
                design["components"][name] = (master, int(x), int(y))
            elif section == "BLOCKAGES":
                match = re.match(rf"- PLACEMENT (\+ SOFT |\+ PARTIAL [\d.]+ )?RECT {point} {point} ;$", text)
                if match:
                    kind = (match.group(1) or "hard").replace("+", "").split()[0].lower()
                    design["blockages"].append((kind, *[int(value) for value in match.groups()[1:]]))
                elif re.match(rf"- LAYER \S+ RECT {point} {point} ;$", text):
                    design["obstructions"] += 1
                else:
                    fail(f"{path}:{line_number}: unparsed blockage line: {text[:80]}")
            elif section == "NETS":
                if words[0] == "-":
                    net = {"pins": [], "clock": False}
                    design["nets"].append(net)
                    text = text[len(words[1]) + 2:]
                elif words[0] not in ("(", "+", "NEW", ";"):
                    fail(f"{path}:{line_number}: unparsed net line: {text[:80]}")
                if net is None:
                    fail(f"{path}:{line_number}: net line before the first net")
                if words[0] in ("-", "("):
                    net["pins"] += re.findall(r"\( (\S+) (\S+) \)", text.split(" + ")[0])
                if words[0] != "NEW" and re.search(r"\+ USE CLOCK\b", text):
                    net["clock"] = True
            elif words[0] in ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "TRACKS", "GCELLGRID", "END"):
                continue
            elif words[0] == "DESIGN":
                design["name"] = words[1]
            elif words[0] == "UNITS":
                design["dbu"] = int(words[3])
            elif words[0] == "DIEAREA":
                design["die"] = [int(value) for value in re.findall(r"-?\d+", text)][:4]
            elif words[0] == "ROW":
                design["rows"].append((words[2], int(words[3]), int(words[4]), int(words[7]), int(words[11])))
            elif words[0] in skipped + ("COMPONENTS", "BLOCKAGES", "NETS"):
                section = words[0]
                declared = int(words[1]) if len(words) > 1 and words[1].isdigit() else None
            else:
                fail(f"{path}:{line_number}: unparsed line: {text[:80]}")
    for key, label in (("name", "DESIGN"), ("dbu", "UNITS"), ("die", "DIEAREA"), ("rows", "ROW"),
                       ("components", "COMPONENTS"), ("nets", "NETS")):
        if not design.get(key):
            fail(f"{path}: no {label} section")
    return design


def unit_of(name):
    parts = re.sub(r"\\?\[\d+\\?\]", "", re.sub(r"\$.*", "", name)).split(".")
    if len(parts) == 1:
        return "registers without a unit" if "$" in name else None
    if parts[0] == "u_solver":
        return f"u_solver.{parts[1]}" if re.match(r"[ug]_", parts[1]) and len(parts) > 2 else "u_solver own registers"
    return parts[0]


def array_of(name):
    return re.sub(r"\\?\[\d+\\?\]", "[]", re.sub(r"\$.*", "", name))


def analyse(design, masters):
    scale = design["dbu"]
    clock_drivers = {inst for net in design["nets"] if net["clock"] for inst, pin in net["pins"]
                     if pin in masters.get(design["components"].get(inst, ("",))[0], {}).get("outputs", ())}
    cells = {}
    for name, (master, x, y) in design["components"].items():
        if master not in masters or masters[master]["size"] is None:
            fail(f"{name}: unknown cell {master}")
        lef = masters[master]
        width, height = lef["size"]
        plain = name.replace("\\", "")
        kind = "macros" if lef["class"].startswith("BLOCK") else LEF_CLASSES.get(lef["class"])
        if kind and kind.startswith("tap") and plain.startswith("spare_"):
            kind = None
        if not kind and name in clock_drivers and re.match(BUFFER, master):
            kind = "tree buffers"
        elif not kind:
            for label, name_pattern, master_pattern in RULES:
                if re.match(name_pattern, plain) and re.match(master_pattern, master):
                    kind = label
                    break
        if kind is None:
            fail(f"{name} ({master}) falls into no class")
        cells[name] = {"master": master, "class": kind, "area": width * height,
                       "box": (x / scale, y / scale, x / scale + width, y / scale + height)}

    # logic and buffers go with the unit of the loads that they drive
    loads = defaultdict(list)
    for net in design["nets"]:
        drivers = [inst for inst, pin in net["pins"] if inst in cells and pin in masters[cells[inst]["master"]]["outputs"]]
        for driver in drivers:
            loads[driver] += [inst for inst, pin in net["pins"] if inst in cells and inst != driver
                              and pin not in masters[cells[inst]["master"]]["outputs"]]
    fixed = {"spare cells": "spare cells", "tree buffers": "clock tree"}
    for name, cell in cells.items():
        cell["unit"] = fixed.get(cell["class"]) or unit_of(name) or (name if cell["class"] == "macros" else None)
    open_cells = [name for name, cell in cells.items() if cell["unit"] is None and cell["class"] not in ("fill",)]
    while open_cells:
        still = []
        for name in open_cells:
            votes = Counter(cells[load]["unit"] for load in loads[name] if cells[load]["unit"] not in (None, "clock tree"))
            if votes:
                cells[name]["unit"] = max(sorted(votes), key=votes.get)
                cells[name]["attributed"] = True
            else:
                still.append(name)
        if len(still) == len(open_cells):
            break
        open_cells = still
    for name in open_cells:
        cells[name]["unit"] = "no unit (ports, constants)"
        cells[name]["attributed"] = True
    return cells


def die_regions(design, masters, sites, halo):
    scale = design["dbu"]
    x0, y0, x1, y1 = [value / scale for value in design["die"]]
    row_height = {name: size[1] for name, size in sites.items()}
    core = [min(row[1] for row in design["rows"]) / scale, min(row[2] for row in design["rows"]) / scale,
            max(row[1] + row[3] * row[4] for row in design["rows"]) / scale,
            max(row[2] / scale + row_height[row[0]] for row in design["rows"])]
    rows = [("die", (x0, y0, x1, y1)), ("core", tuple(core))]
    macros = sorted(((name, master, x / scale, y / scale) for name, (master, x, y) in design["components"].items()
                     if masters[master]["class"].startswith("BLOCK")), key=lambda item: (item[3], item[2]))
    boxes = []
    for name, master, x, y in macros:
        width, height = masters[master]["size"]
        box = (x, y, x + width, y + height)
        rows.append((f"{name} ({master})", box))
        boxes.append((box[0] - halo + 0.01, box[1] - halo + 0.01, box[2] + halo - 0.01, box[3] + halo - 0.01))
    blocks = [box for (label, box) in rows[2:] if " (azi_" in label]
    if blocks:
        column_x0, column_x1 = min(box[0] for box in blocks), max(box[2] for box in blocks)
        for index, (lower, upper) in enumerate(zip(blocks, blocks[1:]), start=1):
            rows.append((f"channel {index}", (column_x0, lower[3], column_x1, upper[1])))
        rows.append(("west margin", (x0, y0, column_x0, y1)))
        rows.append(("south margin", (column_x0, y0, column_x1, blocks[0][1])))
        rows.append(("north margin", (column_x0, blocks[-1][3], column_x1, y1)))
        strip_x = column_x1
        rows.append(("strip", (strip_x, y0, x1, y1)))
    for kind, *values in design["blockages"]:
        rows.append((f"{kind} placement blockage", tuple(value / scale for value in values)))

    # union of the grown macros within the core, on the grid of their edges
    def free_area(x_from):
        clipped = [(max(b[0], core[0], x_from), max(b[1], core[1]), min(b[2], core[2]), min(b[3], core[3])) for b in boxes]
        clipped = [b for b in clipped if b[2] > b[0] and b[3] > b[1]]
        xs = sorted({max(core[0], x_from), core[2]} | {b[0] for b in clipped} | {b[2] for b in clipped})
        ys = sorted({core[1], core[3]} | {b[1] for b in clipped} | {b[3] for b in clipped})
        blocked = 0.0
        for i in range(len(xs) - 1):
            for j in range(len(ys) - 1):
                cx, cy = (xs[i] + xs[i + 1]) / 2, (ys[j] + ys[j + 1]) / 2
                if any(b[0] < cx < b[2] and b[1] < cy < b[3] for b in clipped):
                    blocked += (xs[i + 1] - xs[i]) * (ys[j + 1] - ys[j])
        return (core[2] - max(core[0], x_from)) * (core[3] - core[1]) - blocked

    return rows, free_area(core[0]), (free_area(strip_x) if blocks else None), strip_x if blocks else None


def table(title, header, rows):
    rows = [[str(value) for value in row] for row in rows]
    widths = [max(len(row[i]) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [title, "", rule, "  ".join(header[i].ljust(widths[i]) for i in range(len(header))), rule]
    lines += ["  ".join(row[i].ljust(widths[i]) for i in range(len(row))) for row in rows]
    return "\n".join(lines + [rule, ""])


def number(value):
    return f"{value:,.0f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--placed", required=True, help="the level's placed DEF")
    parser.add_argument("--routed", required=True, help="the level's routed DEF")
    parser.add_argument("--views", required=True, help="the kit's view list (build/kit/views.tcl)")
    parser.add_argument("--block", action="append", default=[], help="DEF of a hardened block placed in the level")
    parser.add_argument("--settings", default="flow/settings.tcl", help="flow settings, for the macro halo")
    args = parser.parse_args()

    if not os.path.isfile(args.settings):
        fail(f"no settings {args.settings}")
    with open(args.settings) as handle:
        match = re.search(r"(?m)^set macro_halo ([\d.]+)", handle.read())
    if not match:
        fail(f"{args.settings} sets no macro_halo")
    halo = float(match.group(1))
    masters, sites = {}, {}
    for path in read_views(args.views):
        read_lef(path, masters, sites)
    for path in args.block:
        block = read_def(path)
        x0, y0, x1, y1 = block["die"]
        masters[block["name"]] = {"class": "BLOCK", "size": ((x1 - x0) / block["dbu"], (y1 - y0) / block["dbu"]),
                                  "outputs": set()}

    stages = [("placed", read_def(args.placed)), ("routed", read_def(args.routed))]
    level = stages[1][1]["name"]
    cells = {stage: analyse(design, masters) for stage, design in stages}

    rows, free, strip_free, strip_x = die_regions(stages[1][1], masters, sites, halo)
    lines = []
    for label, (x0, y0, x1, y1) in rows:
        lines.append([label, f"{x0:.2f} {y0:.2f} {x1:.2f} {y1:.2f}", f"{x1 - x0:.2f} x {y1 - y0:.2f}",
                      number((x1 - x0) * (y1 - y0))])
    cx0, cy0, cx1, cy1 = rows[1][1]
    lines.append([f"macros grown by their {halo:g} um halo, within the core", "", "", number((cx1 - cx0) * (cy1 - cy0) - free)])
    lines.append(["free area (core less grown macros)", "", "", number(free)])
    if strip_free is not None:
        lines.append([f"free area east of x = {strip_x:.2f}", "", "", number(strip_free)])
    lines.append(["routing obstructions", f"{stages[1][1]['obstructions']} rectangles", "", ""])
    print(table(f"{level}: die by region (um, um2), routed DEF", ["region", "box", "size", "area"], lines))

    lines = []
    summary = {}
    for kind in CELL_CLASSES + ["fill", "macros"]:
        row = [kind]
        for stage, _ in stages:
            members = [cell["area"] for cell in cells[stage].values() if cell["class"] == kind]
            row += [len(members), number(sum(members))]
        lines.append(row)
    for stage, _ in stages:
        total = sum(cell["area"] for cell in cells[stage].values() if cell["class"] not in ("fill", "macros"))
        summary[stage] = (total, 100.0 * total / free)
    lines.append(["cell area (no fill, no macros)", "", number(summary["placed"][0]), "", number(summary["routed"][0])])
    lines.append(["utilization of the free area", "", f"{summary['placed'][1]:.1f}%", "", f"{summary['routed'][1]:.1f}%"])
    print(table(f"{level}: cells by class (um2)", ["class", "placed", "area", "routed", "area"], lines))

    if strip_x is not None:
        regions = [(label, box) for label, box in rows if re.match(r"(channel|\w+ margin|strip)", label)]
        for stage, _ in stages:
            found = Counter()
            area = Counter()
            for cell in cells[stage].values():
                if cell["class"] in ("fill", "macros"):
                    continue
                x0, y0, x1, y1 = cell["box"]
                cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
                region = next((label for label, b in regions if b[0] <= cx < b[2] and b[1] <= cy < b[3]), "over a partition")
                found[region, cell["class"]] += 1
                area[region, cell["class"]] += cell["area"]
            lines = [[region, kind, found[region, kind], number(area[region, kind])]
                     for region, kind in sorted(found, key=lambda key: (key[0] == "strip", key[0], -area[key]))]
            print(table(f"{level}: {stage} cells by region and class (um2)", ["region", "class", "cells", "area"], lines))

    units = defaultdict(lambda: [0.0] * 4)
    for index, (stage, _) in enumerate(stages):
        for cell in cells[stage].values():
            if cell["class"] not in ("fill", "macros"):
                units[cell["unit"]][2 * index + 1] += cell["area"]
                if not cell.get("attributed"):
                    units[cell["unit"]][2 * index] += cell["area"]
    lines = [[unit] + [number(value) for value in values] for unit, values in sorted(units.items(), key=lambda item: -item[1][3])]
    print(table(f"{level}: cell area by unit (um2); logic and buffers go with the unit of the registers they drive",
                ["unit", "placed, named", "placed, all", "routed, named", "routed, all"], lines))

    groups = STORAGE_GROUPS.get(level, [])
    members = defaultdict(list)
    for name, cell in cells["routed"].items():
        if cell["class"] == "flip-flops":
            plain = name.replace("\\", "")
            label = next((label for label, pattern in groups if re.match(pattern, plain)), "other")
            members[label].append((array_of(plain), cell["area"]))
    lines = []
    for label in [label for label, _ in groups] + ["other"]:
        arrays = Counter(array for array, _ in members[label])
        largest = ", ".join(f"{array} {count}" for array, count in arrays.most_common(4))
        lines.append([label, len(members[label]), number(sum(area for _, area in members[label])), largest])
    print(table(f"{level}: flip-flops by storage group, routed DEF (um2)", ["group", "flops", "area", "largest arrays (bits)"], lines))


if __name__ == "__main__":
    main()
