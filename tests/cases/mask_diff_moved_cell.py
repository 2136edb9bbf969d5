#!/usr/bin/env python3
"""deliberate test fault: moves one standard cell of the top by one site"""
import sys

import klayout.db as db

source, target, top = sys.argv[1:4]
layout = db.Layout()
layout.read(source)
cell = layout.cell(top)
for instance in cell.each_inst():
    if instance.cell.name.startswith("sg13g2_"):
        instance.transform(db.Trans(480, 0))
        print(f"moved {instance.cell.name} at {instance.trans}")
        break
else:
    sys.exit("no standard cell in the top")
layout.write(target)
