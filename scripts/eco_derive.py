#!/usr/bin/env python3
"""Functional ECO: find the registers whose next state changed between two
synthesized netlists, and write the changed cones for mapping onto spares.

cone: both netlists are hashed structurally from the same leaves (ports,
register and macro outputs, constants). Every endpoint (register and macro
input pins, output ports) whose hash differs is a changed endpoint. Its cone
in the new netlist is cut wherever a net's hash also occurs in the old one,
and the gates above the cut are written as a module for mapping.

plan: reads the mapped cone and writes the gate list that the layout stage
connects from spare cells.
"""

import argparse
import os
import random
import re
import subprocess
import sys


def stop(message):
    print(f"eco_derive: {message}", file=sys.stderr)
    sys.exit(1)


# liberty
def read_liberty(path, cells):
    text = open(path).read()
    for match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
        name = match.group(1)
        start = match.end()
        depth = 1
        position = start
        while depth and position < len(text):
            char = text[position]
            if char == "{":
                depth += 1
            elif char == "}":
                depth -= 1
            position += 1
        body = text[start:position]
        sequential = re.search(r"\b(ff|latch|statetable|ff_bank|latch_bank)\s*\(", body) is not None
        pins = {}
        for pin in re.finditer(r"\b(pin|bus)\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", body):
            rest = body[pin.end():]
            direction = re.search(r"direction\s*:\s*\"?(\w+)\"?", rest)
            function = None
            # the function must belong to this pin, not to a later one
            following = re.search(r"\b(pin|bus)\s*\(", rest)
            own = rest[:following.start()] if following else rest
            found = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", own)
            if found:
                function = found.group(1)
            pins[pin.group(2)] = (direction.group(1) if direction else "input", function)
        cells[name] = {"sequential": sequential, "pins": pins}


def to_verilog(function, rename):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\)\s+\(", ") & (", expression)
    expression = re.sub(r"([\w\]])\s+([\w(~])", r"\1 & \2", expression)
    return re.sub(r"\b([A-Za-z_]\w*)\b", lambda m: rename[m.group(1)], expression)


# gate netlist
def normalize(net):
    net = net.strip()
    if net.startswith("\\"):
        name, _, rest = net[1:].partition(" ")
        return name + rest.strip()
    return net.replace(" ", "")


def split_bits(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        inner = expression[1:-1]
        parts = []
        for part in re.findall(r"\\\S+\s*(?:\[\d+\])?|[^,\s]+(?:\s*\[\d+\])?", inner):
            parts.append(normalize(part))
        return parts
    return [normalize(expression)] if expression else []


def read_netlist(path, cells):
    text = open(path).read()
    module = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not module:
        stop(f"{path}: no module")
    body = module.group(3)
    ports = {"input": [], "output": []}
    instances = []
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        words = statement.split(None, 1)
        if words[0] in ("input", "output", "inout"):
            declaration = re.match(r"(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(.+)", statement, re.S)
            for name in declaration.group(5).split(","):
                name = normalize(name)
                if declaration.group(2):
                    high, low = int(declaration.group(3)), int(declaration.group(4))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[declaration.group(1)].append(f"{name}[{bit}]")
                else:
                    ports[declaration.group(1)].append(name)
            continue
        if words[0] in ("wire", "reg", "supply0", "supply1"):
            continue
        if words[0] == "assign":
            stop(f"{path}: assign statements are not read ({statement[:60]})")
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            stop(f"{path}: cannot read the statement {statement[:80]}")
        cell, name, connections = match.group(1), normalize(match.group(2)), match.group(3)
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", connections):
            pins[pin.group(1)] = split_bits(pin.group(2))
        instances.append((cell, name, pins))
    return ports, instances


class Graph:
    """one netlist, with a bit-parallel random simulation of its logic"""

    def __init__(self, path, cells):
        self.path = path
        self.cells = cells
        self.ports, self.instances = read_netlist(path, cells)
        self.driver = {}
        self.endpoints = {}
        self.registers = set()
        for port in self.ports["input"]:
            self.driver[port] = ("leaf", f"port {port}")
        for cell, name, pins in self.instances:
            library = cells.get(cell)
            if library is None:
                stop(f"{path}: no Liberty view of {cell} ({name})")
            combinational = not library["sequential"] and all(
                function is not None for direction, function in library["pins"].values() if direction == "output")
            if library["sequential"]:
                self.registers.add(name)
            for pin, bits in pins.items():
                if pin not in library["pins"]:
                    stop(f"{path}: {cell} has no pin {pin} ({name})")
                direction, function = library["pins"][pin]
                for index, net in enumerate(bits):
                    bit = f"{pin}[{len(bits) - 1 - index}]" if len(bits) > 1 else pin
                    if direction == "output":
                        if net in self.driver:
                            stop(f"{path}: {net} has two drivers")
                        if combinational and function in ("0", "1"):
                            self.driver[net] = ("leaf", f"const {function}")
                        elif combinational:
                            self.driver[net] = ("gate", cell, name, pin)
                        else:
                            self.driver[net] = ("leaf", f"pin {name} {bit}")
                    elif not combinational:
                        self.endpoints[f"pin {name} {bit}"] = net
        for port in self.ports["output"]:
            self.endpoints[f"port {port}"] = port
        self.instance = {name: (cell, pins) for cell, name, pins in self.instances}
        self.values = {}

    def inputs(self, name):
        cell, pins = self.instance[name]
        return {pin: bits[0] for pin, bits in pins.items() if self.cells[cell]["pins"][pin][0] != "output"}

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            driver = self.driver.get(current)
            if driver is None or driver[0] == "leaf":
                self.values[current] = leaf_value(driver[1] if driver else "undriven")
                stack.pop()
                continue
            _, cell, name, out_pin = driver
            inputs = self.inputs(name)
            waiting = [net for net in inputs.values() if net not in self.values]
            if waiting:
                stack.extend(waiting)
                continue
            function = compiled(cell, out_pin, self.cells)
            self.values[current] = function({pin: self.values[net] for pin, net in inputs.items()}) & MASK
            stack.pop()
        return self.values[net]


# random patterns
# Every leaf gets the same random word in both netlists, so that equal
# functions give equal words. Words that are all zero or all one say little
# about a net and are never taken as a match.
WIDTH = 2048
MASK = (1 << WIDTH) - 1
_leaf_values = {}
_functions = {}


def leaf_value(key):
    if key not in _leaf_values:
        if key == "const 0":
            _leaf_values[key] = 0
        elif key == "const 1":
            _leaf_values[key] = MASK
        else:
            _leaf_values[key] = random.Random(key).getrandbits(WIDTH)
    return _leaf_values[key]


def compiled(cell, pin, cells):
    if (cell, pin) not in _functions:
        function = cells[cell]["pins"][pin][1]
        expression = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
        expression = re.sub(r"\)\s+\(", ") & (", expression)
        expression = re.sub(r"\b([A-Za-z_]\w*)\b", lambda m: f"values['{m.group(1)}']", expression)
        _functions[(cell, pin)] = eval(f"lambda values: ({expression})")
    return _functions[(cell, pin)]


def informative(word):
    return word != 0 and word != MASK


def cone_text(graph, roots, prefix, leaf_names):
    """assign statements of the cones of roots, down to the leaves"""
    lines = []
    names = {}
    stack = list(roots)
    while stack:
        net = stack.pop()
        if net in names:
            continue
        driver = graph.driver.get(net)
        if driver is None or driver[0] == "leaf":
            key = driver[1] if driver else "undriven"
            if key not in leaf_names:
                leaf_names[key] = f"leaf_{len(leaf_names)}"
            names[net] = leaf_names[key]
            continue
        names[net] = f"{prefix}_{len(names)}"
        _, cell, name, out_pin = driver
        inputs = graph.inputs(name)
        stack.extend(inputs.values())
        lines.append((net, cell, out_pin, inputs))
    text = [f"  wire {names[net]};" for net, cell, out_pin, inputs in lines]
    for net, cell, out_pin, inputs in lines:
        rename = {pin: names[input_net] for pin, input_net in inputs.items()}
        text.append(f"  assign {names[net]} = {to_verilog(graph.cells[cell]['pins'][out_pin][1], rename)};")
    return text, names


def prove_equal(sides, folder, label):
    """Yosys SAT proof that the two cones of each side are one function"""
    leaf_names = {}
    body = []
    outputs = []
    for index, (first, first_root, second, second_root) in enumerate(sides):
        text, names = cone_text(first, [first_root], f"a{index}", leaf_names)
        body += text
        other, other_names = cone_text(second, [second_root], f"b{index}", leaf_names)
        body += other
        body.append(f"  assign differ_{index} = {names[first_root]} ^ {other_names[second_root]};")
        outputs.append(f"differ_{index}")
    path = f"{folder}/{label}.v"
    with open(path, "w") as handle:
        ports = sorted(leaf_names.values()) + outputs
        handle.write(f"module miter ({', '.join(ports)});\n")
        for name in sorted(leaf_names.values()):
            handle.write(f"  input {name};\n")
        for name in outputs:
            handle.write(f"  output {name};\n")
        handle.write("\n".join(body) + "\n")
        handle.write("endmodule\n")
    result = {}
    for name in outputs:
        log = f"{folder}/{label}_{name}.log"
        command = ["yosys", "-q", "-l", log, "-p",
                   f"read_verilog {path}; hierarchy -top miter; proc; opt_clean; sat -prove {name} 0 -timeout 600"]
        finished = subprocess.run(command, stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
        text = open(log).read() if os.path.exists(log) else ""
        if "SAT proof finished - no model found: SUCCESS" in text:
            result[name] = True
        elif "SAT proof finished - model found: FAIL" in text:
            result[name] = False
        else:
            stop(f"no verdict from the SAT proof of {label} {name} (exit {finished.returncode}, {log})")
    return [result[name] for name in outputs]


def cone(arguments):
    cells = {}
    for path in arguments.liberty:
        read_liberty(path, cells)
    old = Graph(arguments.old, cells)
    new = Graph(arguments.new, cells)
    os.makedirs(arguments.work, exist_ok=True)

    if old.registers != new.registers:
        added = sorted(new.registers - old.registers)
        removed = sorted(old.registers - new.registers)
        stop(f"the registers differ: {len(added)} added ({' '.join(added[:5])}), "
             f"{len(removed)} removed ({' '.join(removed[:5])}); spare flops are not connected by this stage")
    if set(old.endpoints) != set(new.endpoints):
        stop("the endpoints differ: " + " ".join(sorted(set(old.endpoints) ^ set(new.endpoints))[:10]))

    # changed endpoints
    # Outside the patched instances an endpoint is compared under random
    # patterns, and a difference there stops the stage. Inside them each one
    # is proved, since a rare condition such as a decoded command never shows
    # under random patterns.
    outside = [endpoint for endpoint in sorted(new.endpoints)
               if not any(endpoint.startswith(f"pin {scope}") for scope in arguments.scope)
               and new.value(new.endpoints[endpoint]) != old.value(old.endpoints[endpoint])]
    if outside:
        stop(f"{len(outside)} endpoints outside {' '.join(arguments.scope)} changed, such as {' '.join(outside[:3])}")
    inside = [endpoint for endpoint in sorted(new.endpoints)
              if any(endpoint.startswith(f"pin {scope}") for scope in arguments.scope)]
    if not inside:
        stop(f"no endpoint lies in {' '.join(arguments.scope)}")
    equal = prove_equal([(old, old.endpoints[endpoint], new, new.endpoints[endpoint]) for endpoint in inside],
                        arguments.work, "endpoints")
    changed = [endpoint for endpoint, same in zip(inside, equal) if not same]
    print(f"eco_derive: {len(new.endpoints)} endpoints, {len(outside)} changed under random patterns outside "
          f"{' '.join(arguments.scope)}, {len(changed)} of {len(inside)} inside proved changed")
    if not changed:
        stop("no endpoint changed: the new netlist is the old one")
    for endpoint in changed:
        print(f"eco_derive: changed {endpoint}")

    # every net of the old netlist by its word, leaves first
    known = {}
    for net, driver in old.driver.items():
        word = old.value(net)
        if driver[0] == "leaf" or informative(word):
            if driver[0] == "leaf" or word not in known:
                known[word] = net

    # cones above the cut
    leaves = {}
    gates = []
    names = {}

    # A net is cut only at a leaf of the same name, or at an old net with
    # the same random word whose equality is then proved.
    proofs = {}

    def cut(net):
        driver = new.driver.get(net)
        if driver is None:
            stop(f"{net} of the new netlist has no driver")
        word = new.value(net)
        if driver[0] == "leaf":
            return known.get(word)
        if not informative(word) or word not in known:
            return None
        if net not in proofs:
            proofs[net] = prove_equal([(old, known[word], new, net)], arguments.work, f"cut_{len(proofs)}")[0]
        return known[word] if proofs[net] else None

    def signal(net):
        reference = cut(net)
        if reference is not None:
            if reference not in leaves:
                driver = old.driver[reference]
                source = driver[1] if driver[0] == "leaf" else f"pin {driver[2]} {driver[3]}"
                leaves[reference] = (f"leaf_{len(leaves)}", source)
            return leaves[reference][0]
        if net not in names:
            names[net] = f"node_{len(names)}"
        return names[net]

    visited = set()
    for endpoint in changed:
        stack = [new.endpoints[endpoint]]
        while stack:
            net = stack.pop()
            if net in visited or cut(net) is not None:
                continue
            visited.add(net)
            driver = new.driver[net]
            if driver[0] != "gate":
                stop(f"{net} comes from {driver[1]}, which matches no net of the old netlist")
            gates.append((net, driver[1], driver[2], driver[3]))
            stack.extend(new.inputs(driver[2]).values())
    print(f"eco_derive: {len(gates)} gates of the new netlist above the cut")
    if len(gates) > arguments.max_gates:
        stop(f"the changed cones hold {len(gates)} gates, more than the {arguments.max_gates} allowed")

    outputs = [f"target_{index}" for index in range(len(changed))]
    for endpoint in changed:
        signal(new.endpoints[endpoint])
    for net, cell, name, out_pin in gates:
        for input_net in new.inputs(name).values():
            signal(input_net)
    inputs = [name for name, source in leaves.values()]

    # The cut joins nets by random patterns only, so the patched old netlist
    # is proved equal to the new one at every changed endpoint.
    patched = Graph.__new__(Graph)
    patched.cells = cells
    patched.driver = dict(old.driver)
    patched.instance = dict(old.instance)
    for net, cell, name, out_pin in gates:
        pins = {pin: [leaf_net(input_net, cut, leaves)] for pin, input_net in new.inputs(name).items()}
        pins[out_pin] = [f"eco_patch.{net}"]
        patched.instance[f"eco_patch.{name}"] = (cell, pins)
        patched.driver[f"eco_patch.{net}"] = ("gate", cell, f"eco_patch.{name}", out_pin)
    roots = []
    for endpoint in changed:
        net = new.endpoints[endpoint]
        roots.append(cut(net) if cut(net) is not None else f"eco_patch.{net}")
    proved = prove_equal([(patched, root, new, new.endpoints[endpoint]) for root, endpoint in zip(roots, changed)],
                         arguments.work, "patch")
    if not all(proved):
        stop("the patch with its cut does not give the new netlist's function at every changed endpoint")
    print(f"eco_derive: the patched old netlist equals the new one at all {len(changed)} changed endpoints")

    with open(arguments.out_verilog, "w") as handle:
        handle.write(f"module eco_cone ({', '.join(inputs + outputs)});\n")
        for name in inputs:
            handle.write(f"  input {name};\n")
        for name in outputs:
            handle.write(f"  output {name};\n")
        for name in names.values():
            handle.write(f"  wire {name};\n")
        for net, cell, name, out_pin in gates:
            rename = {pin: signal(input_net) for pin, input_net in new.inputs(name).items()}
            function = cells[cell]["pins"][out_pin][1]
            handle.write(f"  assign {names[net]} = {to_verilog(function, rename)};\n")
        for index, endpoint in enumerate(changed):
            handle.write(f"  assign target_{index} = {signal(new.endpoints[endpoint])};\n")
        handle.write("endmodule\n")

    with open(arguments.out_leaves, "w") as handle:
        for index, endpoint in enumerate(changed):
            handle.write(f"target target_{index} {endpoint}\n")
        for name, source in leaves.values():
            handle.write(f"leaf {name} {source}\n")
    print(f"eco_derive: {len(leaves)} leaves, cone written to {arguments.out_verilog}")


def leaf_net(net, cut, leaves):
    reference = cut(net)
    return reference if reference is not None else f"eco_patch.{net}"


def plan(arguments):
    cells = {}
    for path in arguments.liberty:
        read_liberty(path, cells)
    allowed = set(arguments.spare)
    ports, instances = read_netlist(arguments.mapped, cells)
    targets = {}
    leaves = {}
    for line in open(arguments.leaves):
        words = line.split()
        if not words:
            continue
        if words[0] == "target":
            targets[words[1]] = " ".join(words[2:])
        elif words[0] == "leaf":
            leaves[words[1]] = " ".join(words[2:])
        else:
            stop(f"{arguments.leaves}: cannot read {line.strip()}")

    # the mapped netlist's port names are the cone's leaves and targets
    driven = {}
    for cell, name, pins in instances:
        if cell not in allowed:
            stop(f"the mapped cone uses {cell}, which the spare groups lack")
        for pin, bits in pins.items():
            if cells[cell]["pins"][pin][0] == "output":
                driven[bits[0]] = name
    lines = []
    for cell, name, pins in instances:
        connections = []
        for pin, bits in sorted(pins.items()):
            net = bits[0]
            if net in leaves:
                connections.append(f"{pin}=leaf:{leaves[net].replace(' ', ':')}")
            else:
                connections.append(f"{pin}=net:{net}")
        lines.append(f"gate {cell} {name} {' '.join(connections)}")
    for target, endpoint in targets.items():
        if target not in driven:
            # a target that equals a leaf needs no gate
            stop(f"{target} is driven by no mapped gate")
        lines.append(f"target {endpoint.replace(' ', ':')} net:{target}")
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"eco_derive: {len(instances)} spare gates to connect, {len(targets)} targets")


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
first = commands.add_parser("cone")
first.add_argument("--old", required=True, help="synthesized netlist of the frozen release")
first.add_argument("--new", required=True, help="synthesized netlist of the patched copy")
first.add_argument("--liberty", action="append", required=True)
first.add_argument("--out-verilog", required=True)
first.add_argument("--out-leaves", required=True)
first.add_argument("--max-gates", type=int, default=40)
first.add_argument("--scope", action="append", required=True, help="instance whose RTL the patch changes")
first.add_argument("--work", required=True, help="folder for the proofs")
second = commands.add_parser("plan")
second.add_argument("--mapped", required=True)
second.add_argument("--leaves", required=True)
second.add_argument("--liberty", action="append", required=True)
second.add_argument("--spare", action="append", required=True, help="a master of the spare groups")
second.add_argument("--out", required=True)
arguments = parser.parse_args()
cone(arguments) if arguments.command == "cone" else plan(arguments)
