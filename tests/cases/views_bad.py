#!/usr/bin/env python3
"""Writes a copy of the reduced outline's abstract LEF with its first east pin
back at its base-outline place, a bad input for flow/check_views.py:
    python3 tests/cases/views_bad.py build/layout_reduced/views/scdma_fec.lef flow/pin_order.tsv build/views_bad/bad.lef
usage: views_bad.py LEF PIN_ORDER COPY
"""
import os
import re
import sys

lef_path, order_path, copy_path = sys.argv[1:]
east = [line.split("\t") for line in open(order_path) if line.startswith("east\t")]
_, _, name, layer, x, y, width, height = east[0]
x, y, width, height = (float(v) for v in (x, y, width, height))
base_place = f"RECT  {x - width / 2:.2f} {y - height / 2:.2f} {x + width / 2:.2f} {y + height / 2:.2f} ;"

lines = open(lef_path).read().split("\n")
start = lines.index(f"  PIN {name}")
end = lines.index(f"  END {name}", start)
shapes = [i for i in range(start, end) if re.match(r"\s*RECT ", lines[i])]
if len(shapes) != 1:
    sys.exit(f"views_bad: pin {name} has {len(shapes)} shapes in {lef_path}, not one")
moved = lines[shapes[0]].strip()
lines[shapes[0]] = re.sub(r"RECT .*", base_place, lines[shapes[0]])
print(f"pin {name}: {moved} moved to {base_place}")

os.makedirs(os.path.dirname(os.path.abspath(copy_path)), exist_ok=True)
with open(copy_path, "w") as copy:
    copy.write("\n".join(lines))
