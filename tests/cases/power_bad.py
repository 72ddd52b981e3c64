#!/usr/bin/env python3
"""A per-instance power table and a small DEF that lacks one of its
instances, on which flow/power_breakdown.py must stop rather than split the
power.

    python3 tests/cases/power_bad.py build/power_bad
"""
import os
import sys

(folder,) = sys.argv[1:]
os.makedirs(folder, exist_ok=True)
rows = [
    ("u_seq.state$_DFF_P_", "sg13g2_sdfrbpq_1", 4.0e-6, 0.5e-6, 1.0e-9),
    ("clkbuf_leaf_0_clk", "sg13g2_buf_8", 2.0e-6, 3.0e-6, 1.0e-9),
    ("_000123_", "sg13g2_nand2_1", 1.0e-8, 2.0e-8, 1.0e-10),
]
with open(os.path.join(folder, "instances.tsv"), "w") as handle:
    handle.write("instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n")
    for name, cell, internal, switching, leakage in rows:
        handle.write("%s\t%s\t%r\t%r\t%r\t%r\n" % (name, cell, internal, switching, leakage,
                                                   internal + switching + leakage))
# the DEF holds the register and the clock buffer but not the NAND gate
lines = ["VERSION 5.8 ;", "DESIGN scdma_fec ;", "UNITS DISTANCE MICRONS 1000 ;",
         "DIEAREA ( 0 0 ) ( 100000 100000 ) ;", "COMPONENTS 2 ;",
         "    - u_seq.state$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 10000 10000 ) N ;",
         "    - clkbuf_leaf_0_clk sg13g2_buf_8 + PLACED ( 20000 10000 ) N ;",
         "END COMPONENTS", "NETS 1 ;",
         "    - clknet_leaf_0_clk ( clkbuf_leaf_0_clk X ) ( u_seq.state$_DFF_P_ CLK ) + USE CLOCK ;",
         "END NETS", "END DESIGN", ""]
with open(os.path.join(folder, "bad.def"), "w") as handle:
    handle.write("\n".join(lines))
print("3 instances in %s/instances.tsv, 2 of them in %s/bad.def" % (folder, folder))
