#!/usr/bin/env python3
"""Writes a small GDS that breaks the kit's Metal1 width and space rules.

A bad input for flow/kit_drc.py, which must fail on it:
    $PYTHON_EXE tests/cases/kit_drc_bad.py build/kit_drc_bad/bad.gds
    python3 flow/kit_drc.py build/kit_drc_bad/bad.gds bad build/kit_drc_bad/run 1
Metal1 is layer 8, datatype 0; its width limit is 0.16 um and its space 0.18 um.
"""
import os
import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("bad")
metal1 = layout.layer(8, 0)
# 0.10 um wide, under the width limit
top.shapes(metal1).insert(db.Box(0, 0, 100, 2000))
# two 0.5 um wide bars 0.10 um apart, under the space limit
top.shapes(metal1).insert(db.Box(1000, 0, 1500, 2000))
top.shapes(metal1).insert(db.Box(1600, 0, 2100, 2000))
os.makedirs(os.path.dirname(os.path.abspath(sys.argv[1])), exist_ok=True)
layout.write(sys.argv[1])
