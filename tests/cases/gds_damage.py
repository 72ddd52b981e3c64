#!/usr/bin/env python3
"""Writes a damaged copy of a routed GDS, a bad input for flow/gds_vs_def.py.

The copy loses the first Via2 instance of its top cell and moves the first
placed fill cell by one site (0.48 um). flow/gds_vs_def.py must fail on it:
    $PYTHON_EXE tests/cases/gds_damage.py build/layout/6_final.gds build/gds_damage/bad.gds
usage: gds_damage.py GDS COPY
"""
import os
import sys

import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cell()
removed = moved = None
for inst in top.each_inst():
    name = inst.cell.name
    if removed is None and name.startswith("VIA_Via2"):
        removed = (name, inst.trans.disp.x, inst.trans.disp.y)
        inst.delete()
    elif moved is None and name.startswith("sg13g2_fill"):
        moved = (name, inst.trans.disp.x, inst.trans.disp.y)
        inst.transform(db.Trans(480, 0))
    if removed and moved:
        break
print(f"removed {removed}, moved {moved}")
os.makedirs(os.path.dirname(os.path.abspath(sys.argv[2])), exist_ok=True)
layout.write(sys.argv[2])
