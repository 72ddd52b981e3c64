#!/usr/bin/env python3
"""Writes a copy of a streamed GDS in which one SRAM subcell holds a second
copy of its own shapes, as a stream that adds same-named cells together
leaves it: a bad input for flow/merge_srams.py --check, which must fail on it:
    $PYTHON_EXE tests/cases/sram_stack.py build/layout/6_final.gds build/sram_stack/bad.gds
usage: sram_stack.py GDS COPY
"""
import os
import sys

import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
cell = layout.cell("RM_IHPSG13_1P_BITKIT_CELL")
if cell is None:
    raise SystemExit("sram_stack: no cell RM_IHPSG13_1P_BITKIT_CELL")
added = 0
for li in layout.layer_indexes():
    shapes = cell.shapes(li)
    if not shapes.is_empty():
        copy = [s.dup() for s in shapes.each()]
        added += len(copy)
        for s in copy:
            shapes.insert(s)
print(f"sram_stack: {added} shapes of RM_IHPSG13_1P_BITKIT_CELL stacked a second time")
os.makedirs(os.path.dirname(os.path.abspath(sys.argv[2])), exist_ok=True)
layout.write(sys.argv[2])
