#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import defaultdict

# tolerances
# The abstract and the DEF come from one routed database, so the metal areas
# differ only by the six decimals of the LEF. A band of 1% still finds one
# missing track of wire (about 0.1 um2) on any pin wire shorter than 50 um.
GATE_TOLERANCE = 1e-4
AREA_RELATIVE = 0.01
AREA_ABSOLUTE = 0.002
SMALLEST_AREA = 0.001

parser = argparse.ArgumentParser()
parser.add_argument("--lef", required=True, help="abstract of the block")
parser.add_argument("--netlist", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--views", required=True, help="kit views chosen by flow/kit/views.tcl")
parser.add_argument("--macros", default="")
parser.add_argument("--top", required=True)
args = parser.parse_args()

failures = []


def fail(text):
    failures.append(text)
    print(f"FAIL {text}")


def finish():
    if failures:
        print(f"antenna LEF: FAIL ({len(failures)} failures)")
        sys.exit(1)
    print("antenna LEF: PASS")
    sys.exit(0)


def stop(text):
    fail(text)
    finish()


def read(path):
    if not os.path.isfile(path):
        stop(f"no file {path}")
    with open(path) as handle:
        return handle.read()


def statements(text):
    for line in text.split("\n"):
        line = line.split("#")[0].strip()
        if line:
            yield line.split()


# kit views
views = {}
for line in read(args.views).split("\n"):
    match = re.match(r"set (\w+)(?:\(([^)]*)\))? (\S+)", line)
    if match:
        views[(match.group(1), match.group(2))] = match.group(3)
for key in [("tech_lef", None), ("cell_lef", None)] + [("macro_lef", macro) for macro in args.macros.split()]:
    if key not in views:
        stop(f"{args.views} names no {key[0]} {key[1] or ''}")

# layers, widths and vias of the technology
layer_order = {}
layer_type = {}
layer_width = {}
layer_thickness = {}
via_shapes = {}
section = None
name = None
current = None
for words in statements(read(views[("tech_lef", None)])):
    if words[0] == "LAYER" and section is None and len(words) == 2:
        section, name = "layer", words[1]
        layer_order[name] = len(layer_order)
    elif words[0].upper() == "VIA" and section is None:
        section, name = "via", words[1]
        via_shapes[name] = []
    elif words[0] == "END" and section is not None and len(words) == 2 and words[1] == name:
        section = name = None
    elif section == "layer" and words[0] == "TYPE":
        layer_type[name] = words[1]
    elif section == "layer" and words[0] == "WIDTH" and len(words) == 3:
        layer_width[name] = float(words[1])
    elif section == "layer" and words[0] == "THICKNESS":
        layer_thickness[name] = float(words[1])
    elif section == "via" and words[0] == "LAYER":
        current = words[1]
    elif section == "via" and words[0] == "RECT":
        via_shapes[name].append((current, tuple(float(value) for value in words[1:5])))
metal_layers = [layer for layer in layer_order if layer_type.get(layer) == "ROUTING"]
cut_layers = [layer for layer in layer_order if layer_type.get(layer) == "CUT"]


# antenna values and pin shapes of the cells
def read_cells(path, cells):
    macro = pin = None
    in_port = False
    port_layer = None
    for words in statements(read(path)):
        if words[0] == "MACRO":
            macro = words[1]
            cells[macro] = {"size": (0.0, 0.0), "pins": {}}
        elif macro is None:
            continue
        elif words[0] == "SIZE":
            cells[macro]["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            cells[macro]["pins"][pin] = {"direction": None, "gate": 0.0, "diff": 0.0, "shapes": []}
        elif pin is not None and words[0] == "DIRECTION":
            cells[macro]["pins"][pin]["direction"] = words[1]
        elif pin is not None and words[0] == "ANTENNAGATEAREA":
            cells[macro]["pins"][pin]["gate"] += float(words[1])
        elif pin is not None and words[0] == "ANTENNADIFFAREA":
            cells[macro]["pins"][pin]["diff"] += float(words[1])
        elif pin is not None and words[0] == "PORT":
            in_port = True
        elif in_port and words[0] == "LAYER":
            port_layer = words[1]
        elif in_port and words[0] == "RECT":
            cells[macro]["pins"][pin]["shapes"].append((port_layer, tuple(float(value) for value in words[1:5])))
        elif in_port and words[0] == "END":
            in_port = False
        elif pin is not None and words[0] == "END" and len(words) == 2 and words[1] == pin:
            pin = None
        elif words[0] == "END" and len(words) == 2 and words[1] == macro:
            macro = None


cells = {}
read_cells(views[("cell_lef", None)], cells)
for macro in args.macros.split():
    read_cells(views[("macro_lef", macro)], cells)

# antenna values of the abstract
PIN_WORDS = re.compile(
    r"(DIRECTION \w+|USE \w+|SHAPE \w+|ANTENNAMODEL OXIDE\d"
    r"|ANTENNA(PARTIALMETALAREA|PARTIALMETALSIDEAREA|PARTIALCUTAREA|GATEAREA|DIFFAREA"
    r"|MAXAREACAR|MAXSIDEAREACAR|MAXCUTCAR) [0-9.eE+-]+ LAYER \w+) ;$")
GEOMETRY_WORDS = re.compile(r"(LAYER \w+ ;|RECT( MASK \d+)?( -?[0-9.]+){4} ;|POLYGON( -?[0-9.]+)+ ;|PORT|END)$")
HEADER_WORDS = re.compile(r"(VERSION [0-9.]+ ;|BUSBITCHARS \"..\" ;|DIVIDERCHAR \".\" ;|UNITS|DATABASE MICRONS \d+ ;"
                          r"|END UNITS|END LIBRARY|MACRO \S+|FOREIGN \S+ [0-9.-]+ [0-9.-]+ ;|CLASS BLOCK ;"
                          r"|ORIGIN [0-9.-]+ [0-9.-]+ ;|SIZE [0-9.]+ BY [0-9.]+ ;|SYMMETRY[ XYR90]* ;|OBS|END \S+)$")
lef_pins = {}
pin = None
in_port = False
in_obstruction = False
for number, line in enumerate(read(args.lef).split("\n"), 1):
    words = line.split("#")[0].split()
    if not words:
        continue
    text = " ".join(words)
    if pin is None and text.startswith("PIN "):
        pin = words[1]
        lef_pins[pin] = {"direction": None, "use": None, "values": defaultdict(dict), "model": False}
    elif pin is not None and text == f"END {pin}":
        pin = None
    elif pin is not None and text == "PORT":
        in_port = True
    elif in_port:
        if not GEOMETRY_WORDS.match(text):
            fail(f"{args.lef}:{number}: unparsed line: {text}")
        if text == "END":
            in_port = False
    elif pin is not None:
        if not PIN_WORDS.match(text):
            fail(f"{args.lef}:{number}: unparsed line: {text}")
        elif words[0] == "DIRECTION":
            lef_pins[pin]["direction"] = words[1]
        elif words[0] == "USE":
            lef_pins[pin]["use"] = words[1]
        elif words[0] == "ANTENNAMODEL":
            lef_pins[pin]["model"] = True
        elif words[0].startswith("ANTENNA"):
            kind = words[0][len("ANTENNA"):].lower()
            if words[3] in lef_pins[pin]["values"][kind]:
                fail(f"{args.lef}:{number}: second {words[0]} of {pin} on {words[3]}")
            lef_pins[pin]["values"][kind][words[3]] = float(words[1])
    elif text == "OBS":
        in_obstruction = True
    elif in_obstruction:
        if text == "END":
            in_obstruction = False
        elif not GEOMETRY_WORDS.match(text):
            fail(f"{args.lef}:{number}: unparsed line: {text}")
    elif not HEADER_WORDS.match(text):
        fail(f"{args.lef}:{number}: unparsed line: {text}")
if not lef_pins:
    stop(f"{args.lef}: no pins")

# netlist connectivity
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|[()\[\]{}.,;:=]", re.S)
tokens = [token for token in TOKEN.findall(read(args.netlist)) if not token.startswith("//") and not token.startswith("/*")]


def bare(token):
    return token[1:] if token.startswith("\\") else token


module_start = None
for index in range(len(tokens) - 1):
    if tokens[index] == "module" and bare(tokens[index + 1]) == args.top:
        module_start = index
        break
if module_start is None:
    stop(f"{args.netlist}: no module {args.top}")

port_direction = {}
net_pins = defaultdict(list)
aliases = []
index = module_start
while index < len(tokens) and tokens[index] != ";":
    index += 1
index += 1


def statement_end(start):
    end = start
    while tokens[end] != ";":
        end += 1
    return end


def bit_names(words):
    # one declaration's names, expanded over its range
    low = high = None
    names = []
    position = 0
    if words and words[0] == "[":
        high, low = int(words[1]), int(words[3])
        position = 5
    for word in words[position:]:
        if word == ",":
            continue
        if high is None:
            names.append(bare(word))
        else:
            step = 1 if high >= low else -1
            names.extend(f"{bare(word)}[{bit}]" for bit in range(low, high + step, step))
    return names


def net_name(words):
    if len(words) == 1:
        return bare(words[0])
    if len(words) == 4 and words[1] == "[" and words[3] == "]":
        return f"{bare(words[0])}[{words[2]}]"
    return None


# A bus pin takes a concatenation, most significant bit first. A constant
# stands for as many bits as its width and joins no net.
def connections(cell, pin_name, words):
    if not words:
        return []
    if words[0] != "{":
        return [(pin_name, net_name(words))]
    if words[-1] != "}" or cell not in cells:
        return [(pin_name, None)]
    bits = sorted((int(match.group(1)) for match in
                   (re.fullmatch(rf"{re.escape(pin_name)}\[(\d+)\]", name) for name in cells[cell]["pins"]) if match),
                  reverse=True)
    nets = []
    element = []
    for word in words[1:-1] + [","]:
        if word != ",":
            element.append(word)
            continue
        constant = re.fullmatch(r"(\d+)'[bBhHdDoO][0-9a-fA-FxXzZ_]+", element[0]) if len(element) == 1 else None
        if constant:
            nets.extend([""] * int(constant.group(1)))
        else:
            nets.append(net_name(element))
        element = []
    if len(nets) != len(bits):
        return [(pin_name, None)]
    return [(f"{pin_name}[{bit}]", net) for bit, net in zip(bits, nets)]


while index < len(tokens) and tokens[index] != "endmodule":
    end = statement_end(index)
    words = tokens[index:end]
    if words[0] in ("input", "output", "inout"):
        for bit in bit_names(words[1:]):
            port_direction[bit] = words[0]
    elif words[0] == "wire":
        pass
    elif words[0] == "assign":
        equal = words.index("=")
        left, right = net_name(words[1:equal]), net_name(words[equal + 1:])
        if left is None or right is None:
            fail(f"{args.netlist}: unparsed assign: {' '.join(words)}")
        else:
            aliases.append((left, right))
    elif len(words) >= 3 and words[2] == "(":
        cell, instance = words[0], bare(words[1])
        position = 3
        while position < len(words) and words[position] == ".":
            pin_name = words[position + 1]
            close = position + 2
            depth = 1
            while depth:
                close += 1
                depth += {"(": 1, ")": -1}.get(words[close], 0)
            for bit_pin, connected in connections(cell, pin_name, words[position + 3:close]):
                if connected is None:
                    fail(f"{args.netlist}: unparsed connection {instance}.{bit_pin}")
                elif connected:
                    net_pins[connected].append((instance, cell, bit_pin))
            position = close + 1
            if position < len(words) and words[position] == ",":
                position += 1
    else:
        fail(f"{args.netlist}: unparsed statement: {' '.join(words[:6])}")
    index = end + 1
if not port_direction:
    stop(f"{args.netlist}: no ports in {args.top}")

# one group of names for each electrical net
group_of = {}


def find(name):
    while group_of.get(name, name) != name:
        name = group_of[name]
    return name


for left, right in aliases:
    group_of.setdefault(left, left)
    group_of.setdefault(right, right)
    group_of[find(left)] = find(right)
group_pins = defaultdict(list)
for net, pins in net_pins.items():
    group_pins[find(net)].extend(pins)

# placement, pins and routes of the port nets
def_text = read(args.def_file)
units = re.search(r"UNITS DISTANCE MICRONS (\d+) ;", def_text)
if units is None:
    stop(f"{args.def_file}: no units")
scale = float(units.group(1))


def section_text(name):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", def_text, re.S | re.M)
    return match.group(1) if match else ""


def def_name(text):
    return text.replace("\\", "")


placement = {}
for match in re.finditer(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", section_text("COMPONENTS"), re.M):
    placement[def_name(match.group(1))] = (match.group(2), int(match.group(3)) / scale, int(match.group(4)) / scale, match.group(5))

generated_vias = {}
for entry in section_text("VIAS").split(";"):
    words = entry.split()
    if not words:
        continue
    values = dict(re.findall(r"\+ (\w+) ([^+]*)", entry))
    try:
        layers = values["LAYERS"].split()
        cut_x, cut_y = (int(value) / scale for value in values["CUTSIZE"].split())
        space_x, space_y = (int(value) / scale for value in values["CUTSPACING"].split())
        bottom_x, bottom_y, top_x, top_y = (int(value) / scale for value in values["ENCLOSURE"].split())
        rows, columns = (int(value) for value in values.get("ROWCOL", "1 1").split())
    except (KeyError, ValueError):
        fail(f"{args.def_file}: unparsed via {words[1]}")
        continue
    width = columns * cut_x + (columns - 1) * space_x
    height = rows * cut_y + (rows - 1) * space_y
    shapes = [(layers[0], (-width / 2 - bottom_x, -height / 2 - bottom_y, width / 2 + bottom_x, height / 2 + bottom_y)),
              (layers[2], (-width / 2 - top_x, -height / 2 - top_y, width / 2 + top_x, height / 2 + top_y))]
    for row in range(rows):
        for column in range(columns):
            x = -width / 2 + column * (cut_x + space_x)
            y = -height / 2 + row * (cut_y + space_y)
            shapes.append((layers[1], (x, y, x + cut_x, y + cut_y)))
    generated_vias[words[1]] = shapes

rule_width = {}
for match in re.finditer(r"- (\S+)(.*?);", section_text("NONDEFAULTRULES"), re.S):
    for layer, width in re.findall(r"\+ LAYER (\w+) WIDTH (\d+)", match.group(2)):
        rule_width[(match.group(1), layer)] = int(width) / scale


def oriented(rect, orientation, width, height):
    x1, y1, x2, y2 = rect
    corners = [(x1, y1), (x2, y2)]
    transform = {
        "N": lambda x, y: (x, y), "S": lambda x, y: (width - x, height - y),
        "FN": lambda x, y: (width - x, y), "FS": lambda x, y: (x, height - y),
        "W": lambda x, y: (height - y, x), "E": lambda x, y: (y, width - x),
        "FW": lambda x, y: (y, x), "FE": lambda x, y: (height - y, width - x),
    }[orientation]
    moved = [transform(x, y) for x, y in corners]
    return (min(p[0] for p in moved), min(p[1] for p in moved), max(p[0] for p in moved), max(p[1] for p in moved))


port_shapes = {}
port_net = {}
for entry in section_text("PINS").split(";"):
    match = re.search(r"- (\S+) \+ NET (\S+)", entry)
    if not match:
        continue
    port = def_name(match.group(1))
    port_net[port] = def_name(match.group(2))
    layer = re.search(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
    place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", entry)
    if "USE POWER" in entry or "USE GROUND" in entry:
        continue
    if layer is None or place is None:
        fail(f"{args.def_file}: no shape for pin {port}")
        continue
    if entry.count("+ LAYER") > 1 or entry.count("+ PORT") > 1:
        fail(f"{args.def_file}: pin {port} has more than one shape")
    box = tuple(int(value) / scale for value in layer.groups()[1:])
    x1, y1, x2, y2 = oriented(box, place.group(3), 0, 0)
    origin_x, origin_y = int(place.group(1)) / scale, int(place.group(2)) / scale
    port_shapes[port] = (layer.group(1), (x1 + origin_x, y1 + origin_y, x2 + origin_x, y2 + origin_y))

wanted = set(port_net.values())
net_routes = {}
net_connections = {}
ROUTE_TOKEN = re.compile(r"\(|\)|[^\s()]+")
for entry in section_text("NETS").split(";\n"):
    head = re.match(r"\s*- (\S+)", entry)
    if head is None or def_name(head.group(1)) not in wanted:
        continue
    net = def_name(head.group(1))
    net_connections[net] = [(def_name(inst), def_name(pin)) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", entry.split("+")[0])]
    rule = re.search(r"\+ NONDEFAULTRULE (\S+)", entry)
    shapes = []
    routing = re.split(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)\b", entry)[1:]
    for part in routing:
        part = re.split(r"\+ (?!ROUTED|FIXED|COVER|NOSHIELD)", part)[0]
        for piece in re.split(r"\bNEW\b", part):
            words = ROUTE_TOKEN.findall(piece)
            if not words:
                continue
            layer = words[0]
            position = 1
            taper = False
            while position < len(words) and words[position] in ("TAPER", "TAPERRULE", "STYLE", "MASK"):
                if words[position] == "TAPER":
                    taper = True
                    position += 1
                else:
                    fail(f"{args.def_file}: net {net}: unsupported {words[position]}")
                    position += 2
            width = layer_width.get(layer, 0.0)
            if rule is not None and not taper:
                width = rule_width.get((rule.group(1), layer), width)
            previous = None
            while position < len(words):
                word = words[position]
                if word == "(":
                    close = words.index(")", position)
                    values = words[position + 1:close]
                    x = previous[0] if values[0] == "*" else int(values[0]) / scale
                    y = previous[1] if values[1] == "*" else int(values[1]) / scale
                    extension = int(values[2]) / scale if len(values) > 2 else width / 2
                    if previous is not None:
                        (x0, y0, e0) = previous
                        if x0 != x and y0 != y:
                            fail(f"{args.def_file}: net {net}: diagonal wire")
                        shapes.append((layer, (min(x0, x) - (e0 if x0 < x else extension if x0 > x else width / 2),
                                               min(y0, y) - (e0 if y0 < y else extension if y0 > y else width / 2),
                                               max(x0, x) + (extension if x0 < x else e0 if x0 > x else width / 2),
                                               max(y0, y) + (extension if y0 < y else e0 if y0 > y else width / 2))))
                    previous = (x, y, extension)
                    position = close + 1
                elif word == "RECT":
                    values = [int(value) / scale for value in words[position + 2:position + 6]]
                    shapes.append((layer, (previous[0] + values[0], previous[1] + values[1],
                                           previous[0] + values[2], previous[1] + values[3])))
                    position += 7
                elif word in via_shapes or word in generated_vias:
                    for via_layer, box in via_shapes.get(word) or generated_vias[word]:
                        shapes.append((via_layer, (previous[0] + box[0], previous[1] + box[1],
                                                   previous[0] + box[2], previous[1] + box[3])))
                    position += 1
                elif word == "+":
                    break
                else:
                    fail(f"{args.def_file}: net {net}: unparsed route word {word}")
                    position += 1
    net_routes[net] = shapes


# area and perimeter of a union of rectangles, less one rectangle
def region_figures(rects, hole):
    xs = sorted({value for rect in rects for value in (rect[0], rect[2])})
    ys = sorted({value for rect in rects for value in (rect[1], rect[3])})
    if hole is not None:
        xs = sorted(set(xs) | {hole[0], hole[2]})
        ys = sorted(set(ys) | {hole[1], hole[3]})
    covered = [[False] * (len(ys) - 1) for _ in range(len(xs) - 1)]
    for x1, y1, x2, y2 in rects:
        for i in range(xs.index(x1), xs.index(x2)):
            for j in range(ys.index(y1), ys.index(y2)):
                covered[i][j] = True
    if hole is not None:
        for i in range(xs.index(hole[0]), xs.index(hole[2])):
            for j in range(ys.index(hole[1]), ys.index(hole[3])):
                covered[i][j] = False
    area = perimeter = 0.0
    for i in range(len(xs) - 1):
        for j in range(len(ys) - 1):
            if not covered[i][j]:
                continue
            width, height = xs[i + 1] - xs[i], ys[j + 1] - ys[j]
            area += width * height
            if i == 0 or not covered[i - 1][j]:
                perimeter += height
            if i == len(xs) - 2 or not covered[i + 1][j]:
                perimeter += height
            if j == 0 or not covered[i][j - 1]:
                perimeter += width
            if j == len(ys) - 2 or not covered[i][j + 1]:
                perimeter += width
    return area, perimeter


def touching(first, second):
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]


def adjacent(first_layer, second_layer):
    return abs(layer_order[first_layer] - layer_order[second_layer]) <= 1


# Each layer counts the shapes that are joined to the pin once that layer is
# made, through it and the layers below, less the pin's own shape. Shapes that
# reach the pin only through a higher layer are left to that layer.
def figures_of(port):
    pin_layer, pin_box = port_shapes[port]
    net = port_net[port]
    elements = [(pin_layer, pin_box, "port")]
    elements += [(layer, box, None) for layer, box in net_routes.get(net, [])]
    for instance, pin_name in net_connections.get(net, []):
        if instance == "PIN":
            continue
        if instance not in placement:
            fail(f"{port}: instance {instance} is not placed")
            continue
        cell, x, y, orientation = placement[instance]
        width, height = cells[cell]["size"]
        for layer, box in cells[cell]["pins"][pin_name]["shapes"]:
            x1, y1, x2, y2 = oriented(box, orientation, width, height)
            elements.append((layer, (x1 + x, y1 + y, x2 + x, y2 + y), (instance, cell, pin_name)))
    links = defaultdict(set)
    for i, (layer_i, box_i, owner_i) in enumerate(elements):
        for j in range(i + 1, len(elements)):
            layer_j, box_j, owner_j = elements[j]
            joined = owner_i is not None and owner_i == owner_j
            if not joined and adjacent(layer_i, layer_j) and touching(box_i, box_j):
                joined = layer_i == layer_j or layer_type.get(layer_i) == "CUT" or layer_type.get(layer_j) == "CUT"
            if joined:
                links[i].add(j)
                links[j].add(i)
    areas = {}
    side_areas = {}
    gate_layer = diff_layer = None
    for layer in metal_layers + cut_layers:
        limit = layer_order[layer]
        if limit < layer_order[pin_layer]:
            continue
        reached = {0}
        queue = [0]
        while queue:
            i = queue.pop()
            for j in links[i]:
                if j not in reached and layer_order[elements[j][0]] <= limit:
                    reached.add(j)
                    queue.append(j)
        rects = [elements[i][1] for i in reached if elements[i][0] == layer and elements[i][2] is None]
        if rects:
            area, perimeter = region_figures(rects, pin_box if layer == pin_layer else None)
            if area > 0:
                areas[layer] = area
                side_areas[layer] = perimeter * layer_thickness.get(layer, 0.0)
        if layer in metal_layers:
            owners = {elements[i][2] for i in reached if isinstance(elements[i][2], tuple)}
            if gate_layer is None and any(cells[cell]["pins"][pin_name]["gate"] > 0 for _, cell, pin_name in owners):
                gate_layer = layer
            if diff_layer is None and any(cells[cell]["pins"][pin_name]["diff"] > 0 for _, cell, pin_name in owners):
                diff_layer = layer
    return areas, side_areas, gate_layer, diff_layer


def compare(port, figure, expected, written, tolerance):
    if written is None and (expected is None or expected < SMALLEST_AREA):
        return
    if written is None:
        fail(f"{port} {figure}: {expected:.6f} due, none in the LEF")
    elif expected is None:
        fail(f"{port} {figure}: {written:.6f} in the LEF, none due")
    elif abs(expected - written) > tolerance:
        fail(f"{port} {figure}: LEF {written:.6f}, recomputed {expected:.6f}")
    else:
        print(f"ok {port} {figure}: LEF {written:.6f}, recomputed {expected:.6f}")


def compare_area(port, figure, expected, written):
    if expected is None:
        compare(port, figure, expected, written, 0.0)
        return
    compare(port, figure, expected, written, AREA_ABSOLUTE + AREA_RELATIVE * expected)


def compare_sum(port, figure, expected, expected_layer, written):
    if written is None and expected == 0:
        return
    if written is None:
        fail(f"{port} {figure}: {expected:.6f} on {expected_layer} due, none in the LEF")
    elif expected == 0:
        fail(f"{port} {figure}: in the LEF, none due")
    elif len(written) > 1:
        fail(f"{port} {figure}: given on {len(written)} layers in the LEF")
    else:
        layer, value = next(iter(written.items()))
        if layer != expected_layer:
            fail(f"{port} {figure}: on {layer} in the LEF, recomputed on {expected_layer}")
        else:
            compare(port, f"{figure} {layer}", expected, value, GATE_TOLERANCE)


# each signal pin of the abstract
for port, lef_pin in sorted(lef_pins.items()):
    if lef_pin["use"] in ("POWER", "GROUND"):
        continue
    if port not in port_direction:
        fail(f"{port}: in the LEF, not a port of {args.top} in the netlist")
        continue
    if port not in port_shapes:
        fail(f"{port}: in the LEF, not a pin of the DEF")
        continue
    loads = group_pins.get(find(port), [])
    gate = diff = 0.0
    for instance, cell, pin_name in loads:
        if cell not in cells or pin_name not in cells[cell]["pins"]:
            fail(f"{port}: no LEF pin {cell}/{pin_name}")
            continue
        gate += cells[cell]["pins"][pin_name]["gate"]
        diff += cells[cell]["pins"][pin_name]["diff"]
    netlist_pins = sorted((instance, pin_name) for instance, _, pin_name in loads)
    def_pins = sorted(connection for connection in net_connections.get(port_net[port], []) if connection[0] != "PIN")
    if netlist_pins != def_pins:
        fail(f"{port}: the netlist and the DEF connect different pins")
    values = lef_pin["values"]
    if gate == 0 and diff == 0 and not values:
        print(f"ok {port}: no gate and no driver inside, no value in the LEF")
        continue
    areas, side_areas, gate_layer, diff_layer = figures_of(port)
    compare_sum(port, "gate area", gate, gate_layer, values.get("gatearea"))
    compare_sum(port, "diffusion area", diff, diff_layer, values.get("diffarea"))
    if gate > 0 and not lef_pin["model"]:
        fail(f"{port}: gate area without ANTENNAMODEL")
    for layer in metal_layers:
        compare_area(port, f"metal area {layer}", areas.get(layer), values.get("partialmetalarea", {}).get(layer))
        compare_area(port, f"side area {layer}", side_areas.get(layer), values.get("partialmetalsidearea", {}).get(layer))
    for layer in cut_layers:
        compare(port, f"cut area {layer}", areas.get(layer), values.get("partialcutarea", {}).get(layer), GATE_TOLERANCE)

finish()
