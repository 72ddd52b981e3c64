#!/usr/bin/env python3
"""A register record with two gated registers and a synthesis log without
synthesis' note on its clock gates, on which tools/gating_report.py must stop
rather than count the ungated registers without it.

    python3 tests/cases/gating_bad.py build/gating_bad
"""
import os
import sys

(folder,) = sys.argv[1:]
os.makedirs(folder, exist_ok=True)
with open(os.path.join(folder, "registers.tsv"), "w") as handle:
    handle.write("# source\tfate\tinstance\tpin\tpolarity\tdetail\n")
    handle.write("u_seq.count[0]\tkept\tu_seq.count[0]$_DFFE_PP_\tQ\tsame\tbehind the clock gate clockgate$_1\n")
    handle.write("u_seq.count[1]\tkept\tu_seq.count[1]$_DFFE_PP_\tQ\tsame\tbehind the clock gate clockgate$_1\n")
    handle.write("u_seq.state\tkept\tu_seq.state$_DFF_P_\tQ\tsame\t-\n")
with open(os.path.join(folder, "synth.log"), "w") as handle:
    handle.write("synthesis of 3 cells, 3 of them registers, with no note on clock gates\n")
print("a record of 3 registers and a log without the note written to %s" % folder)
