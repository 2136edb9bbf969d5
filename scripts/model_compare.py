#!/usr/bin/env python3
import argparse
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--corner", required=True)
parser.add_argument("--hier", required=True, help="slack table of the top with the partitions' models")
parser.add_argument("--flat", required=True, help="slack table of the top with the partitions as netlists")
parser.add_argument("--model", required=True, help="slack table of the top's own model in its wrapper")
args = parser.parse_args()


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
            continue
        largest = max(differences, key=lambda entry: (abs(entry[0]), entry[1]))
        optimistic = max(differences)
        pessimistic = min(differences)
        print(f"ACCURACY corner={args.corner} compare={label} check={check} pins={len(differences)} "
              f"largest={largest[0]:+.3f} at={largest[1]} model={largest[2]:.3f} netlist={largest[3]:.3f} "
              f"optimistic={max(optimistic[0], 0.0):+.3f} pessimistic={min(pessimistic[0], 0.0):+.3f}")
        for difference, name, model_slack, netlist_slack in sorted(differences, key=lambda entry: -abs(entry[0]))[:5]:
            print(f"ACCURACY_PIN corner={args.corner} compare={label} check={check} difference={difference:+.3f} "
                  f"pin={name} model={model_slack:.3f} netlist={netlist_slack:.3f}")
    for line in unmatched:
        print(f"ACCURACY corner={args.corner} compare={label} unmatched {line}")
    return not unmatched


hier = read_table(args.hier, "partition")
flat = read_table(args.flat, "partition")
matched = compare("partition_pins", hier, flat)
top_model = read_table(args.model, "port")
matched = compare("top_ports_hier", top_model, read_table(args.hier, "port")) and matched
matched = compare("top_ports_flat", top_model, read_table(args.flat, "port")) and matched
sys.exit(0 if matched else 1)
