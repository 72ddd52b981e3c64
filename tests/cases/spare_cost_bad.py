#!/usr/bin/env python3
"""A small placed DEF with rows, a frame-buffer macro and a few cells but no
spare groups, on which flow/spare_fix_cost.py must fail.  With --group the
DEF holds one spare group at the west edge, so that the cells east of the
macro lie about 1,850 um from it, and flow/spare_fix_cost.py --reach 200
must fail on them.

    python3 tests/cases/spare_cost_bad.py build/spare_cost_bad/bad.def
    python3 tests/cases/spare_cost_bad.py --group build/spare_cost_bad/far.def
"""
import os
import sys

arguments = sys.argv[1:]
group = "--group" in arguments
(def_path,) = [argument for argument in arguments if argument != "--group"]
units = 1000
row_height = 3780
site = 480

# rows beside and above the macro
rows = []
for i in range(92):
    y = 22680 + i * row_height
    rows.append((20160, y, 250))
    rows.append((1750080, y, 500))
for i in range(92, 102):
    rows.append((20160, 22680 + i * row_height, 4145))

cells = [
    ("u_fb0.u_sram", "RM_IHPSG13_1P_1024x64_c2_bm_bist", 150180, 32680, "FS"),
    ("u_core.u_inv", "sg13g2_inv_2", 40320, 22680, "N"),
    ("u_core.u_nand", "sg13g2_nand2_2", 1760160, 26460, "FS"),
    ("u_core.u_flop", "sg13g2_sdfrbpq_1", 1800000, 30240, "N"),
    ("u_core.u_buf", "sg13g2_buf_2", 1900800, 389340, "FS"),
]
if group:
    members = [("inv", "sg13g2_inv_2"), ("buf", "sg13g2_buf_2"), ("nand2", "sg13g2_nand2_2"),
               ("nor2", "sg13g2_nor2_2"), ("flop", "sg13g2_sdfrbpq_1")]
    x = 20160
    for kind, master in members:
        cells.append(("spare_000_%s" % kind, master, x, 22680 + 20 * row_height, "N"))
        x += 10 * site

lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN scdma_fec ;",
         "UNITS DISTANCE MICRONS %d ;" % units, "DIEAREA ( 0 0 ) ( 2010000 420000 ) ;"]
for i, (x, y, count) in enumerate(rows):
    orient = "FS" if (y // row_height) % 2 else "N"
    lines.append("ROW ROW_%d CoreSite %d %d %s DO %d BY 1 STEP %d 0 ;" % (i, x, y, orient, count, site))
lines.append("COMPONENTS %d ;" % len(cells))
for name, master, x, y, orient in cells:
    lines.append("    - %s %s + FIXED ( %d %d ) %s ;" % (name, master, x, y, orient))
lines += ["END COMPONENTS", "END DESIGN", ""]

os.makedirs(os.path.dirname(os.path.abspath(def_path)), exist_ok=True)
with open(def_path, "w") as handle:
    handle.write("\n".join(lines))
print("%d rows, %d components and %s written to %s"
      % (len(rows), len(cells), "one spare group at the west edge" if group else "no spare group", def_path))
