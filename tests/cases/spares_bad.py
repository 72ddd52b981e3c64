#!/usr/bin/env python3
"""Writes a copy of a placed DEF with its spare groups damaged, a bad input for
flow/check_floorplan.py: the first group's flop is left PLACED instead of
FIXED, the second group loses its XOR gate, and the third is moved next to
the fourth.
    python3 tests/cases/spares_bad.py build/layout/4_place.def build/spares_bad/bad.def
usage: spares_bad.py DEF COPY
"""
import os
import re
import sys

def_path, copy_path = sys.argv[1:]
text = open(def_path).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))


def component(name):
    match = re.search(r"^\s*- %s \S+.*?;\s*$" % re.escape(name), text, re.M | re.S)
    if not match:
        sys.exit("spares_bad: no component %s in %s" % (name, def_path))
    return match


flop = component("spare_000_flop")
text = text[:flop.start()] + flop.group(0).replace("+ FIXED", "+ PLACED") + text[flop.end():]

xor = component("spare_001_xor2")
text = text[:xor.start()] + text[xor.end():].lstrip("\n")
count = re.search(r"^COMPONENTS (\d+) ;", text, re.M)
text = text[:count.start()] + "COMPONENTS %d ;" % (int(count.group(1)) - 1) + text[count.end():]

# the third group follows the fourth at a tenth of the pitch
target = re.search(r"\+ FIXED \( (\d+) (\d+) \)", component("spare_003_tie0").group(0))
source = re.search(r"\+ FIXED \( (\d+) (\d+) \)", component("spare_002_tie0").group(0))
dx = int(target.group(1)) + 20 * units - int(source.group(1))
dy = int(target.group(2)) - int(source.group(2))
for kind in ("tie0", "inv", "buf", "nand2", "nor2", "mux2", "xor2", "tie1", "flop"):
    match = component("spare_002_%s" % kind)
    moved = re.sub(r"\+ FIXED \( (\d+) (\d+) \)",
                   lambda m: "+ FIXED ( %d %d )" % (int(m.group(1)) + dx, int(m.group(2)) + dy),
                   match.group(0))
    text = text[:match.start()] + moved + text[match.end():]
print("spare_000_flop PLACED, spare_001_xor2 removed, group 2 moved by (%.2f, %.2f) um" % (dx / units, dy / units))

os.makedirs(os.path.dirname(os.path.abspath(copy_path)), exist_ok=True)
with open(copy_path, "w") as copy:
    copy.write(text)
