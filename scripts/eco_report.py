#!/usr/bin/env python3
"""Figures of a functional ECO, from sign-off's runs of the frozen and the
changed layout, the ECO stage's record and the comparison of GDS layers."""

import argparse
import hashlib
import json
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--signoff", required=True, help="report.json of the ECO's sign-off run")
parser.add_argument("--def", dest="def_file", required=True, help="the ECO's final DEF")
parser.add_argument("--base", required=True, help="report.json of the frozen layout's sign-off run")
parser.add_argument("--base-def", required=True)
parser.add_argument("--stage", required=True, help="the ECO stage's record")
parser.add_argument("--layers", required=True, help="the GDS layer comparison")
args = parser.parse_args()
failed = []


def stop(message):
    print(f"eco_report: {message}", file=sys.stderr)
    sys.exit(1)


def signed(path, def_file):
    report = json.load(open(path))
    digest = hashlib.sha256(open(def_file, "rb").read()).hexdigest()
    if report.get("inputs", {}).get(def_file) != digest:
        stop(f"{path} is not a run of the current {def_file}")
    return report


eco = signed(args.signoff, args.def_file)
base = signed(args.base, args.base_def)
figures = eco.get("figures", {})
for name in ("cells_added", "cells_removed", "cells_resized", "cells_moved", "nets_rerouted"):
    if name not in figures:
        stop(f"{args.signoff} has no figure {name}")
    print(f"frozen {name} {figures[name]}")
    if name != "nets_rerouted" and figures[name] != 0:
        failed.append(f"{name} is {figures[name]}")

for name in ("setup_slack_ns", "hold_slack_ns"):
    if name not in figures or name not in base.get("figures", {}):
        stop(f"a sign-off report lacks {name}")
    print(f"signoff {name} release 1.1 {base['figures'][name]:.3f} release 1.2 {figures[name]:.3f}")
print(f"signoff verdict release 1.1 {base['verdict']} release 1.2 {eco['verdict']}")

spares = []
seconds = None
for line in open(args.stage):
    words = line.split()
    if words and words[0] in ("spare", "diode"):
        spares.append(f"{words[1]} ({words[2] if words[0] == 'spare' else 'sg13g2_antennanp'})")
    elif words[:1] == ["slack"]:
        print(f"stage slack {words[1]} setup {float(words[2]):.3f} hold {float(words[3]):.3f}")
    elif words[:1] == ["seconds"]:
        seconds = int(words[1])
if not spares or seconds is None:
    stop(f"{args.stage} names no spare cell or no run time")
print(f"stage spares {len(spares)}: {', '.join(spares)}")
print(f"stage seconds {seconds}")

lines = open(args.layers).read().splitlines()
summary = [line for line in lines if line.startswith("layers with changed shapes")]
if not summary:
    stop(f"{args.layers} has no summary line")
print(summary[0])
for line in failed:
    print(f"FAIL {line}")
sys.exit(1 if failed else 0)
