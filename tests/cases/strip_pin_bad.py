#!/usr/bin/env python3
"""Writes a copy of a placed DEF with one south pin moved to 400 um from the
die's east edge, inside the 421.92 um strip that the reduced outline gives
away, a bad input for flow/check_floorplan.py, which must report that pin.
    python3 tests/cases/strip_pin_bad.py build/layout/4_place.def build/strip_pin_bad/bad.def
usage: strip_pin_bad.py DEF COPY
"""
import os
import re
import sys

def_path, copy_path = sys.argv[1:]
text = open(def_path).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die_east = int(re.search(r"DIEAREA\s*\(\s*\S+\s+\S+\s*\)\s*\(\s*(\S+)\s+\S+\s*\)", text).group(1))

pin = re.search(r"^\s*- (scan_out\[0\]) .*?\+ (?:PLACED|FIXED) \( (\d+) (\d+) \)", text, re.M | re.S)
if not pin:
    sys.exit("strip_pin_bad: no placed pin scan_out[0] in %s" % def_path)
x = die_east - 400 * units
start, end = pin.span(2)
text = text[:start] + str(x) + text[end:]
print("%s moved from x = %.2f to %.2f um, 400 um from the east edge" % (pin.group(1), int(pin.group(2)) / units, x / units))

os.makedirs(os.path.dirname(os.path.abspath(copy_path)), exist_ok=True)
with open(copy_path, "w") as copy:
    copy.write(text)
