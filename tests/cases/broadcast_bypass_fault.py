#!/usr/bin/env python3
# deliberate fault for scripts/broadcast_stages.py: one register of a routed
# netlist is replaced, in place, by a buffer from its D net to its Q net, so
# that the data behind it arrive one stage early
import re
import sys

path, register = sys.argv[1], sys.argv[2]
with open(path) as handle:
    text = handle.read()

instance = re.compile(r"^ *\S+ \\" + re.escape(register) + r"\$\S* +\((.*?)\);\n", re.M | re.S)
match = instance.search(text)
if not match:
    sys.exit(f"no register {register} in {path}")
pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", match.group(1)))
if "D" not in pins or "Q" not in pins:
    sys.exit(f"register {register} has no D or Q pin")

bypass = f" sg13g2_buf_1 broadcast_bypass_fault (.A({pins['D']}),\n    .X({pins['Q']}));\n"
with open(path, "w") as handle:
    handle.write(text[:match.start()] + bypass + text[match.end():])
print(f"{register} bypassed in {path}")
