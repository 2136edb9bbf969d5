#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--mode", required=True)
parser.add_argument("--corner", required=True)
parser.add_argument("--timed", action="append", default=[], metavar="NAME=REGEX",
                    help="pins that both views must time for setup and hold, reported apart as NAME")
parser.add_argument("--hier", required=True, help="slack table of the top with the partitions' models")
parser.add_argument("--flat", required=True, help="slack table of the top with the partitions as netlists")
parser.add_argument("--model", required=True, help="slack table of the top's own model in its wrapper")
args = parser.parse_args()
prefix = f"mode={args.mode} corner={args.corner}"
timed = []
for option in args.timed:
    name, separator, pattern = option.partition("=")
    if not separator or not name or not pattern:
        sys.exit(f"model accuracy: --timed {option} is not NAME=REGEX")
    timed.append((name, re.compile(pattern)))


def read_table(path, kind):
    table = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                sys.exit(f"model accuracy: {path}:{number} unparsed: {line.rstrip()}")
            if fields[0] != kind:
                continue
            table[fields[1]] = (fields[2], [None if value == "none" else float(value) for value in fields[3:5]])
    if not table:
        sys.exit(f"model accuracy: no {kind} in {path}")
    return table


def report(label, differences, pins=True):
    for check, entries in differences.items():
        if not entries:
            continue
        largest = max(entries, key=lambda entry: (abs(entry[0]), entry[1]))
        optimistic = max(entries)
        pessimistic = min(entries)
        print(f"ACCURACY {prefix} compare={label} check={check} pins={len(entries)} "
              f"largest={largest[0]:+.3f} at={largest[1]} model={largest[2]:.3f} netlist={largest[3]:.3f} "
              f"optimistic={max(optimistic[0], 0.0):+.3f} pessimistic={min(pessimistic[0], 0.0):+.3f}")
        if pins:
            for difference, name, model_slack, netlist_slack in sorted(entries, key=lambda entry: -abs(entry[0]))[:5]:
                print(f"ACCURACY_PIN {prefix} compare={label} check={check} difference={difference:+.3f} "
                      f"pin={name} model={model_slack:.3f} netlist={netlist_slack:.3f}")


# $model - $netlist for each check, at every pin that both time
def compare(label, model, netlist):
    missing = sorted(set(model) ^ set(netlist))
    unmatched = [f"{name} only in the {'model' if name in model else 'netlist'}" for name in missing]
    worst = {"setup": [], "hold": []}
    for name in sorted(set(model) & set(netlist)):
        model_direction, model_slack = model[name]
        netlist_direction, netlist_slack = netlist[name]
        if model_direction != netlist_direction:
            unmatched.append(f"{name} is {model_direction} in the model, {netlist_direction} in the netlist")
            continue
        for index, check in enumerate(("setup", "hold")):
            if (model_slack[index] is None) != (netlist_slack[index] is None):
                side = "model" if netlist_slack[index] is None else "netlist"
                unmatched.append(f"{name} {check} is timed only in the {side}")
            elif model_slack[index] is not None:
                worst[check].append((model_slack[index] - netlist_slack[index], name, model_slack[index], netlist_slack[index]))
    for check, differences in worst.items():
        if not differences:
            unmatched.append(f"no {check} slack to compare")
    report(label, worst)

    # pins that the mode's constraints time, each of which must be compared
    for name, pattern in timed:
        pins = sorted(pin for pin in set(model) | set(netlist) if pattern.search(pin))
        if not pins:
            unmatched.append(f"no {name} pin")
            continue
        for pin in pins:
            for index, check in enumerate(("setup", "hold")):
                if all(pin in table and table[pin][1][index] is None for table in (model, netlist)):
                    unmatched.append(f"{pin} {check} is timed in neither view")
        report(f"{label}/{name}", {check: [entry for entry in entries if pattern.search(entry[1])]
                                    for check, entries in worst.items()}, pins=False)

    for line in unmatched:
        print(f"ACCURACY {prefix} compare={label} unmatched {line}")
    return not unmatched


hier = read_table(args.hier, "partition")
flat = read_table(args.flat, "partition")
matched = compare("partition_pins", hier, flat)
top_model = read_table(args.model, "port")
matched = compare("top_ports_hier", top_model, read_table(args.hier, "port")) and matched
matched = compare("top_ports_flat", top_model, read_table(args.flat, "port")) and matched
sys.exit(0 if matched else 1)
