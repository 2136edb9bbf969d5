#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict, deque


def stop(message):
    print(f'BROADCAST error="{message}"')
    sys.exit(1)


def read_text(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        stop(f"cannot read {path}: {error.strerror}")
    if not text.strip():
        stop(f"empty input {path}")
    return text


# liberty

LIBERTY_TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)


def parse_liberty(text):
    tokens = [token for token in LIBERTY_TOKEN.findall(text) if not token.startswith("/*") and token != "\\"]
    root = ("root", [], {}, [])
    stack = [root]
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            stack.pop()
            index += 1
            continue
        # The kit's SRAM files leave out some semicolons, so a value is one token.
        if index + 1 < len(tokens) and tokens[index + 1] == ":":
            stack[-1][2][token] = tokens[index + 2].strip('"')
            index += 3
            if index < len(tokens) and tokens[index] == ";":
                index += 1
            continue
        if index + 1 < len(tokens) and tokens[index + 1] == "(":
            close = tokens.index(")", index)
            arguments = [word.strip('"') for word in tokens[index + 2:close] if word != ","]
            if close + 1 < len(tokens) and tokens[close + 1] == "{":
                group = (token, arguments, {}, [])
                stack[-1][3].append(group)
                stack.append(group)
                index = close + 2
            else:
                index = close + 1
                if index < len(tokens) and tokens[index] == ";":
                    index += 1
            continue
        index += 1
    return root


def liberty_cells(paths):
    cells = {}
    for path in paths:
        root = parse_liberty(read_text(path))
        for library in root[3]:
            for cell in library[3]:
                if cell[0] != "cell":
                    continue
                directions = {}
                state = None
                scan_pins = set()
                for group in cell[3]:
                    if group[0] == "pin":
                        for name in group[1]:
                            directions[name] = group[2].get("direction", "")
                    elif group[0] == "bus":
                        for pin in group[3]:
                            if pin[0] == "pin":
                                for name in pin[1]:
                                    directions[name] = pin[2].get("direction", "")
                        directions[group[1][0]] = group[2].get("direction", "")
                    elif group[0] in ("ff", "latch"):
                        state = group[2].get("next_state") or group[2].get("data_in") or ""
                    elif group[0] == "test_cell":
                        for pin in group[3]:
                            if pin[0] == "pin" and pin[2].get("signal_type", "").startswith("test_scan"):
                                scan_pins.update(pin[1])
                # Scan inputs are left out, so the chains do not count as data paths.
                data_pins = set()
                if state is not None:
                    data_pins = {name for name in re.findall(r"[A-Za-z_]\w*", state) if name in directions} - scan_pins
                macro = cell[2].get("is_macro_cell") == "true" or any(group[0] == "memory" for group in cell[3])
                cells[cell[1][0]] = {"directions": directions, "data": data_pins, "sequential": state is not None, "macro": macro}
    if not cells:
        stop("no cells in the liberty files")
    return cells


# netlist

VERILOG_TOKEN = re.compile(r"\\\S+|\d+'[bhdoBHDO][0-9a-fA-FxzXZ_]+|[A-Za-z_][\w$]*|\d+|[(){}\[\],.:;=]")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.aliases = []


def declared_bits(module, name):
    if name in module.ranges:
        high, low = module.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
    return [name]


def expression_bits(module, tokens):
    # bits most significant first, None for a constant bit
    bits = []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in ("{", "}", ","):
            index += 1
            continue
        if "'" in token:
            width = int(token.split("'")[0])
            bits.extend([None] * width)
            index += 1
            continue
        name = token[1:] if token.startswith("\\") else token
        if index + 1 < len(tokens) and tokens[index + 1] == "[":
            close = tokens.index("]", index)
            inside = tokens[index + 2:close]
            if ":" in inside:
                high, low = int(inside[0]), int(inside[2])
                step = -1 if high >= low else 1
                bits.extend(f"{name}[{bit}]" for bit in range(high, low + step, step))
            else:
                bits.append(f"{name}[{inside[0]}]")
            index = close + 1
        else:
            bits.extend(declared_bits(module, name))
            index += 1
    return bits


def parse_netlist(text):
    modules = {}
    tokens = VERILOG_TOKEN.findall(text)
    statements = []
    current = []
    for token in tokens:
        if token == ";":
            statements.append(current)
            current = []
        else:
            current.append(token)
    module = None
    for statement in statements:
        if not statement:
            continue
        if statement[0] == "module":
            module = Module(statement[1])
            modules[module.name] = module
            statement = statement[statement.index(")") + 1:] if ")" in statement else []
            if not statement:
                continue
        if statement[0] == "endmodule":
            module = None
            statement = statement[1:]
            if statement and statement[0] == "module":
                module = Module(statement[1])
                modules[module.name] = module
            continue
        if module is None:
            continue
        kind = statement[0]
        if kind in ("input", "output", "inout", "wire"):
            rest = statement[1:]
            span = None
            if rest and rest[0] == "[":
                span = (int(rest[1]), int(rest[3]))
                rest = rest[5:]
            for name in (word for word in rest if word != ","):
                name = name[1:] if name.startswith("\\") else name
                if span:
                    module.ranges[name] = span
                if kind != "wire":
                    module.ports[name] = kind
        elif kind == "assign":
            equal = statement.index("=")
            left = expression_bits(module, statement[1:equal])
            right = expression_bits(module, statement[equal + 1:])
            module.aliases.extend(zip(left, right))
        else:
            master = kind
            name = statement[1][1:] if statement[1].startswith("\\") else statement[1]
            connections = {}
            index = statement.index("(") + 1
            while index < len(statement):
                if statement[index] == ".":
                    pin = statement[index + 1]
                    depth = 0
                    start = index + 3
                    end = start
                    while end < len(statement):
                        if statement[end] == "(":
                            depth += 1
                        elif statement[end] == ")":
                            if depth == 0:
                                break
                            depth -= 1
                        end += 1
                    connections[pin] = statement[start:end]
                    index = end + 1
                else:
                    index += 1
            module.instances[name] = (master, connections)
    return modules


# connectivity

class Graph:
    # Nets are keyed by scope and name, and each partition instance is a
    # scope of its own, so one partition netlist serves all four copies.

    def __init__(self, modules, cells, top):
        self.modules = modules
        self.cells = cells
        self.loads = defaultdict(list)
        self.outputs = {}
        self.registers = {}
        self.alias = {}
        self.instance_pins = {}
        self.add_scope(modules[top], "")

    def find(self, node):
        while self.alias.get(node, node) != node:
            node = self.alias[node]
        return node

    def add_scope(self, module, scope):
        for left, right in module.aliases:
            if left and right:
                self.alias[self.find((scope, left))] = self.find((scope, right))
        for name, (master, connections) in module.instances.items():
            full = f"{scope}/{name}" if scope else name
            if master in self.modules:
                child = self.modules[master]
                for pin, tokens in connections.items():
                    outside = expression_bits(module, tokens)
                    inside = declared_bits(child, pin)
                    if len(outside) != len(inside):
                        stop(f"{full}.{pin} has {len(outside)} bits outside and {len(inside)} inside")
                    for outer, inner in zip(outside, inside):
                        if outer is None:
                            continue
                        if child.ports.get(pin) == "input":
                            self.loads[(scope, outer)].append(("port", (full, inner)))
                self.add_scope(child, full)
                continue
            if master not in self.cells:
                stop(f"no liberty for {master} ({full})")
            cell = self.cells[master]
            outputs = []
            pins = {}
            for pin, tokens in connections.items():
                bits = expression_bits(module, tokens)
                direction = cell["directions"].get(pin, "")
                for offset, bit in enumerate(bits):
                    if bit is None:
                        continue
                    pin_bit = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - offset}]"
                    pins[pin_bit] = (scope, bit)
                    if direction == "output":
                        outputs.append((scope, bit))
                    elif direction == "input" and not cell["macro"]:
                        self.loads[(scope, bit)].append(("cell", (full, pin)))
            self.outputs[full] = outputs
            self.instance_pins[full] = pins
            if cell["sequential"]:
                self.registers[full] = cell["data"]

    def resolve_loads(self):
        merged = defaultdict(list)
        for node, loads in self.loads.items():
            merged[self.find(node)].extend(loads)
        self.loads = merged
        self.outputs = {name: [self.find(node) for node in nodes] for name, nodes in self.outputs.items()}


def walk(graph, sources, targets, deepest):
    depths = defaultdict(set)
    queue = deque((graph.find(node), 0) for node in sources)
    seen = set(queue)
    while queue:
        node, depth = queue.popleft()
        for kind, (owner, pin) in graph.loads.get(node, []):
            if kind == "port":
                step = (graph.find((owner, pin)), depth)
                if step not in seen:
                    seen.add(step)
                    queue.append(step)
                continue
            next_depth = depth
            if owner in graph.registers:
                if pin not in graph.registers[owner]:
                    continue
                next_depth = depth + 1
                depths[owner].add(next_depth)
                if owner in targets or next_depth >= deepest:
                    continue
            for output in graph.outputs.get(owner, []):
                step = (output, next_depth)
                if step not in seen:
                    seen.add(step)
                    queue.append(step)
    return depths


def group_name(register):
    local = register.split("/")[-1]
    local = re.sub(r"\$.*$", "", local)
    return re.sub(r"\[\d+\]", "", local)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", required=True, help="routed netlists of the top and the partition")
    parser.add_argument("--views", required=True, help="kit view table written by flow/kit/views.tcl")
    parser.add_argument("--macros", default="", help="SRAM masters of the top, space separated")
    parser.add_argument("--corner", default="slow")
    parser.add_argument("--top", default="azi_top")
    parser.add_argument("--partition", default="azi_part")
    parser.add_argument("--source", default=r"u_weight_table\.g_macro\[\d+\]\.u_sram\.u_macro", help="weight table SRAM instances")
    parser.add_argument("--source-pin", default="A_DOUT")
    parser.add_argument("--sources", type=int, default=8)
    # synthesis names the MAC input register (weight_q) after each column's weight wire
    parser.add_argument("--target", default=r"u_mac\.g_column\[\d+\]\.weight\[\d+\]", help="MAC input registers inside a partition")
    parser.add_argument("--stages", type=int, default=5)
    parser.add_argument("--partitions", type=int, default=4)
    arguments = parser.parse_args()

    modules = {}
    for path in arguments.netlist:
        modules.update(parse_netlist(read_text(path)))
    for name in (arguments.top, arguments.partition):
        if name not in modules:
            stop(f"no module {name} in the netlists")
    views = dict(re.findall(r"^set (\S+) (\S+)$", read_text(arguments.views), re.M))
    names = [f"cell_lib({arguments.corner})"] + [f"macro_lib({macro},{arguments.corner})" for macro in arguments.macros.split()]
    missing = [name for name in names if name not in views]
    if missing:
        stop(f"{arguments.views} has no {missing[0]}")
    cells = liberty_cells([views[name] for name in names])
    graph = Graph(modules, cells, arguments.top)
    graph.resolve_loads()

    # weight table read data
    source_pattern = re.compile(arguments.source + "$")
    sources = []
    source_instances = sorted(name for name in graph.instance_pins if source_pattern.match(name))
    for name in source_instances:
        for pin, node in graph.instance_pins[name].items():
            if pin.split("[")[0] == arguments.source_pin:
                sources.append(node)
    print(f"BROADCAST figure=table_srams value={len(source_instances)}")
    print(f"BROADCAST figure=table_read_bits value={len(sources)}")
    if len(source_instances) != arguments.sources or not sources:
        stop(f"found {len(source_instances)} weight table SRAMs, expected {arguments.sources}")

    partitions = sorted(name for name, (master, _) in modules[arguments.top].instances.items() if master == arguments.partition)
    if len(partitions) != arguments.partitions:
        stop(f"found {len(partitions)} partition instances, expected {arguments.partitions}")
    target_pattern = re.compile(arguments.target)
    targets = {name for name in graph.registers if "/" in name and target_pattern.search(name.split("/", 1)[1])}

    # The walk stops two stages past the limit, because a register that holds
    # its value through a multiplexer would otherwise feed itself forever.
    depths = walk(graph, sources, targets, arguments.stages + 2)

    # register groups at each depth
    groups = defaultdict(set)
    for register, found in depths.items():
        for depth in found:
            scope = register.split("/")[0] if "/" in register else "top"
            groups[depth].add(("partition" if scope in partitions else "top", group_name(register)))
    for depth in sorted(groups):
        if depth > arguments.stages:
            continue
        names = ", ".join(f"{scope}:{name}" for scope, name in sorted(groups[depth]))
        print(f"BROADCAST stage={depth} registers={names}")

    # every partition's MAC input register
    failed = False
    stage_counts = {}
    for partition in partitions:
        own = sorted(name for name in targets if name.startswith(partition + "/"))
        reached = [name for name in own if name in depths]
        found = set()
        for name in reached:
            found |= depths[name]
        stage_counts[partition] = sorted(found)
        result = "PASS" if own and len(reached) == len(own) and found == {arguments.stages} else "FAIL"
        failed |= result == "FAIL"
        print(f"BROADCAST partition={partition} mac_input_registers={len(own)} reached={len(reached)} "
              f"stages={','.join(map(str, sorted(found))) or 'none'} limit={arguments.stages} result={result}")
        for name in own:
            if name not in depths:
                print(f"BROADCAST_UNREACHED {name}")
            elif depths[name] != {arguments.stages}:
                print(f"BROADCAST_STAGES {name} {sorted(depths[name])}")
    equal = len({tuple(counts) for counts in stage_counts.values()}) == 1
    print(f"BROADCAST figure=equal_for_all_partitions value={'yes' if equal else 'no'} result={'PASS' if equal else 'FAIL'}")
    if failed or not equal:
        sys.exit(1)


if __name__ == "__main__":
    main()
