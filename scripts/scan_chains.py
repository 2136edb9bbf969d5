#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import defaultdict

MAX_CHAIN = 1000
MAX_BUFFER_DEPTH = 32
POSITIONS = 1024

OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO", "A_DOUT", "A_BIST_DOUT"}
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|[()\[\]{}.,;:=]",
                   re.S)


class Module:
    def __init__(self, name):
        self.name = name
        self.direction = {}
        self.ranges = {}
        self.instances = {}
        self.drivers = {}
        self.loads = defaultdict(list)


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


def tokens_of(text):
    for token in TOKEN.findall(text):
        if token.startswith("//") or token.startswith("/*"):
            continue
        yield token


def name_of(token):
    return token[1:] if token.startswith("\\") else token


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.index = 0

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else None

    def take(self, expected=None):
        token = self.tokens[self.index]
        if expected is not None and token != expected:
            raise SyntaxError(f"expected {expected!r}, found {token!r} at token {self.index}")
        self.index += 1
        return token

    def skip_to(self, token):
        while self.take() != token:
            pass

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def expression(self, module):
        token = self.peek()
        if token == "{":
            self.take()
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if "'" in token:
            self.take()
            width, value = token.split("'")
            base = value[0].lower()
            digits = value[1:].replace("_", "")
            if base == "b":
                text = digits.rjust(int(width), "0")
            else:
                text = format(int(digits, {"h": 16, "d": 10, "o": 8}[base]), "b").rjust(int(width), "0")
            return ["const" + bit for bit in text[-int(width):]]
        name = name_of(self.take())
        if self.peek() == "[":
            self.take()
            high = int(self.take())
            if self.peek() == ":":
                self.take()
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            self.take("]")
            return [f"{name}[{high}]"]
        if name in module.ranges:
            msb, lsb = module.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
        return [name]

    def modules(self):
        found = {}
        while self.peek() is not None:
            if self.take() != "module":
                continue
            module = Module(name_of(self.take()))
            self.skip_to(";")
            while True:
                token = self.take()
                if token == "endmodule":
                    break
                if token in ("input", "output", "inout", "wire"):
                    bounds = self.range() if self.peek() == "[" else None
                    while True:
                        name = name_of(self.take())
                        if bounds:
                            module.ranges[name] = bounds
                        if token != "wire":
                            module.direction[name] = token
                        if self.take() == ";":
                            break
                elif token == "assign":
                    left = self.expression(module)
                    self.take("=")
                    right = self.expression(module)
                    self.take(";")
                    for target, source in zip(left, right):
                        instance = Instance("assign", f"assign {target}")
                        instance.pins = {"A": [source], "X": [target]}
                        module.instances[instance.name] = instance
                else:
                    instance = Instance(name_of(token), name_of(self.take()))
                    self.take("(")
                    while self.peek() != ")":
                        self.take(".")
                        pin = self.take()
                        self.take("(")
                        instance.pins[pin] = self.expression(module) if self.peek() != ")" else []
                        self.take(")")
                        if self.peek() == ",":
                            self.take()
                    self.take(")")
                    self.take(";")
                    module.instances[instance.name] = instance
            found[module.name] = module
        return found


def pin_bits(pin, nets):
    if len(nets) == 1:
        return [(pin, nets[0])]
    width = len(nets)
    return [(f"{pin}[{width - 1 - position}]", net) for position, net in enumerate(nets)]


def is_output(modules, instance, pin):
    base = pin.split("[")[0]
    if instance.cell in modules:
        return modules[instance.cell].direction.get(base) == "output"
    return base in OUTPUT_PINS


def connect(modules):
    for module in modules.values():
        for instance in module.instances.values():
            for pin, nets in instance.pins.items():
                for bit, net in pin_bits(pin, nets):
                    if net.startswith("const"):
                        continue
                    if is_output(modules, instance, bit):
                        if net in module.drivers:
                            raise ValueError(f"{module.name}: net {net} has two drivers")
                        module.drivers[net] = (instance, bit)
                    else:
                        module.loads[net].append((instance, bit))


def buffer_kind(cell):
    if cell == "assign" or re.match(r"sg13g2_(buf|dlygate)", cell):
        return 0
    if re.match(r"sg13g2_inv_", cell):
        return 1
    return None


def output_net(instance, pin):
    nets = instance.pins.get(pin, [])
    return nets[0] if len(nets) == 1 else None


class Tracer:
    def __init__(self, modules):
        self.modules = modules
        self.chains = {}
        self.clocks = {}

    # scan data pins, partition chain inputs and scan outputs behind a net,
    # through buffers and inverters
    def terminals(self, module, net):
        found = []
        pending = [(net, 0, 0)]
        seen = set()
        while pending:
            current, inversion, depth = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            if current.startswith("scan_out[") and module.direction.get("scan_out") == "output":
                found.append(("port", current, inversion))
            for instance, pin in module.loads.get(current, []):
                kind = buffer_kind(instance.cell)
                if pin == "SCD":
                    found.append(("flop", instance, inversion))
                elif instance.cell in self.modules and pin.startswith("scan_in"):
                    found.append(("block", (instance, pin), inversion))
                elif kind is not None and pin == "A" and depth < MAX_BUFFER_DEPTH:
                    next_net = output_net(instance, "X" if kind == 0 else "Y")
                    if next_net:
                        pending.append((next_net, inversion ^ kind, depth + 1))
        return found

    def clock_of(self, module, net):
        key = (module.name, net)
        if key in self.clocks:
            return self.clocks[key]
        self.clocks[key] = "loop"
        source = module.drivers.get(net)
        if source is None:
            clock = net if module.direction.get(net) == "input" else f"undriven net {net}"
        else:
            instance, pin = source
            if buffer_kind(instance.cell) is not None:
                clock = self.clock_of(module, instance.pins["A"][0])
            elif instance.cell.startswith("sg13g2_slgcp"):
                clock = self.clock_of(module, instance.pins["CLK"][0])
            else:
                clock = f"{instance.cell} {instance.name}"
        self.clocks[key] = clock
        return clock

    # A register that takes an SRAM's read data is marked, because the bench
    # lets an unknown captured value through there.
    def memory_capture(self, module, flop):
        net = flop.pins["D"][0]
        for _ in range(MAX_BUFFER_DEPTH):
            source = module.drivers.get(net)
            if source is None:
                return False
            instance, pin = source
            if instance.cell.startswith("RM_IHPSG13"):
                return True
            if buffer_kind(instance.cell) is None:
                return False
            net = instance.pins["A"][0]
        return False

    def chain(self, module_name, index):
        key = (module_name, index)
        if key in self.chains:
            return self.chains[key]
        module = self.modules[module_name]
        net = f"scan_in[{index}]"
        flops = []
        inversion = 0
        clocks = set()
        error = None
        while error is None:
            found = self.terminals(module, net)
            if len(found) != 1:
                where = f"after {flops[-1][0]}" if flops else "at scan_in"
                names = ", ".join(describe(item) for item in found) or "nothing"
                error = f"{where} the chain reaches {names}"
                break
            kind, item, path_inversion = found[0]
            inversion ^= path_inversion
            if kind == "port":
                if item != f"scan_out[{index}]":
                    error = f"chain ends at {item}"
                break
            if kind == "flop":
                clocks.add(self.clock_of(module, item.pins["CLK"][0]))
                flops.append((item.name, self.memory_capture(module, item)))
                net = output_net(item, "Q")
                if net is None:
                    error = f"{item.name} has no Q net"
            else:
                block, pin = item
                inner = self.chain(block.cell, int(pin[pin.index("[") + 1:-1]))
                if inner["error"]:
                    error = f"{block.name}: {inner['error']}"
                    break
                for clock in inner["clocks"]:
                    clocks.add(self.clock_of(module, block.pins[clock][0]) if clock in block.pins else clock)
                flops += [(f"{block.name}/{name}", capture) for name, capture in inner["flops"]]
                inversion ^= inner["inversion"]
                nets = dict(pin_bits("scan_out", block.pins["scan_out"]))
                net = nets[pin.replace("scan_in", "scan_out")]
            if len(flops) > 20 * MAX_CHAIN:
                error = "chain does not end"
        result = {"flops": flops, "inversion": inversion, "clocks": clocks, "error": error}
        self.chains[key] = result
        return result


def describe(item):
    kind, what, _ = item
    if kind == "flop":
        return what.name
    if kind == "block":
        return f"{what[0].name}.{what[1]}"
    return what


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    # netlists
    tokens = []
    for path in arguments.netlists:
        with open(path) as handle:
            tokens += list(tokens_of(handle.read()))
    modules = Parser(tokens).modules()
    connect(modules)
    top = modules[arguments.top]
    tracer = Tracer(modules)

    # chains
    width = top.ranges["scan_in"][0] + 1
    failures = []
    lines = []
    words = []
    capture = ["0"] * (width * POSITIONS)
    order = []
    for index in range(width):
        result = tracer.chain(arguments.top, index)
        length = len(result["flops"])
        clocks = sorted(result["clocks"])
        problem = result["error"]
        if problem is None and length == 0:
            problem = "no flops"
        if problem is None and length > MAX_CHAIN:
            problem = f"{length} flops, over {MAX_CHAIN}"
        if problem is None and len(clocks) != 1:
            problem = "clocks " + ", ".join(clocks)
        if problem is None and clocks[0] not in top.direction:
            problem = f"clocked from {clocks[0]}"
        if problem:
            failures.append(f"chain {index}: {problem}")
        lines.append(f"{index:3d} {length:5d} {result['inversion']} {' '.join(clocks) or '-'}")
        words.append(f"{(result['inversion'] << 16) | min(length, 0xFFFF):05x}")
        for position, (name, memory) in enumerate(reversed(result["flops"][:POSITIONS])):
            capture[index * POSITIONS + position] = "1" if memory else "0"
            order.append(f"{index} {position} {name}{' memory' if memory else ''}")

    # flops left off the chains
    traced = set()
    for (module_name, _), result in tracer.chains.items():
        if module_name == arguments.top:
            traced |= {name for name, _ in result["flops"]}
    scan_flops = count_flops(modules, arguments.top, "")
    missing = sorted(scan_flops - traced)
    if missing:
        failures.append(f"{len(missing)} scan flops on no chain, first {missing[0]}")

    # bench inputs
    with open(f"{arguments.out}/chains.txt", "w") as handle:
        handle.write("# chain length inversion clock\n")
        handle.write("\n".join(lines) + "\n")
    with open(f"{arguments.out}/chains.mem", "w") as handle:
        handle.write("\n".join(words) + "\n")
    with open(f"{arguments.out}/capture.mem", "w") as handle:
        handle.write("\n".join(capture) + "\n")
    with open(f"{arguments.out}/order.txt", "w") as handle:
        handle.write("# chain position_from_scan_out flop\n")
        handle.write("\n".join(order) + "\n")

    lengths = [int(line.split()[1]) for line in lines]
    print(f"scan chains {arguments.top}: {width} chains, {min(lengths)} to {max(lengths)} flops, "
          f"{len(traced)} of {len(scan_flops)} scan flops on chains")
    for failure in failures:
        print(f"FAIL  {failure}")
    return 1 if failures else 0


def count_flops(modules, name, prefix):
    flops = set()
    for instance in modules[name].instances.values():
        if instance.cell.startswith("sg13g2_sdf"):
            flops.add(prefix + instance.name)
        elif instance.cell in modules:
            flops |= count_flops(modules, instance.cell, f"{prefix}{instance.name}/")
    return flops


if __name__ == "__main__":
    sys.exit(main())
