The project's own checks, seen to fail
======================================

Each check that the project writes was run once on a damaged input, made under
build/ and not kept.

.. list-table::
   :header-rows: 1

   * - Check
     - Damaged input
     - What it printed
   * - ``flow/check_floorplan.py``
     - a placed DEF with pin irq moved to x = 3300
     - ``FAIL: pin irq at x = 3300.0 lies east of the strip line 2979.9``
   * - ``flow/strip_ports.py``
     - a port name that the netlist lacks
     - ``strip_ports: no port no_such_port in build/eqp/4_place.v``
   * - ``make scan-sim``
     - the r09 netlist with one scan connection of chain 3 left open
     - ``chain 3: ... feeds 0 scan elements``, and 1,378 mismatches with
       ``scan_out[3]`` unknown when simulated with the good lengths
   * - ``make scan-sim``
     - the r09 netlist with the drivers of scan_out[2] and scan_out[5] swapped
     - ``chain 2: ends on scan_out[5]``, and 1,358 mismatches
   * - ``make xcheck``
     - the RTL of 0500d76, whose out_last, out_burst_end and
       out_uncorrectable had no reset
     - those three outputs unknown in all 414 samples, from 28.29 ns
   * - ``make xcheck``
     - an RTL copy with irq's register left without reset
     - irq unknown at 63.70 ns, the first sample after the reset has acted
   * - ``flow/check_floorplan.py``
     - the placed DEF of r12, whose core predates the frozen outline
     - ``FAIL: core 3729.12 x 2332.26 um is not the frozen 3744.48 x 2343.60 um``
   * - ``make measure`` (``flow/measure.tcl``)
     - the routed database of r12
     - ``measure: core 3729.12 x 2332.26 um is not the frozen 3744.48 x
       2343.60 um``
   * - ``make congestion`` (``flow/congestion.tcl``)
     - a congestion report with one entry's bounding box removed
     - ``congestion: read 12 of 13 entries``
   * - ``make kit-drc`` (``flow/kit_drc.py``)
     - a small GDS from ``tests/cases/kit_drc_bad.py``: a Metal1 bar 0.10 um
       wide and two bars 0.10 um apart
     - ``table main: M1.a 1``, ``table main: M1.b 1``, ``KIT DRC FAIL: 2
       markers``; a single 1.0 um bar passed (``KIT DRC PASS``)
   * - ``flow/merge_srams.py --check``
     - r19's GDS with the bit cell's 24 shapes stacked a second time
       (``tests/cases/sram_stack.py``), and r18's GDS from the old stream
     - ``RM_IHPSG13_1P_1024x64_c2_bm_bist differs from its shipped structure
       (139 cells, shipped 139)``, ``3 of 4 srams with their shipped
       structure: FAIL``; on r18 ``0 of 4``; on r19 ``4 of 4 ... PASS``
   * - ``flow/check_views.py``
     - the reduced LEF with ``out_data[6]`` put back at its base-outline
       place (``tests/cases/views_bad.py``)
     - ``east pin out_data[6] in the LEF: Metal3 (3784.080, ...) where
       Metal3 (3369.840, ...) was expected``
   * - ``make macro-metal1`` (``flow/macro_metal1.tcl``), also run inside
       the ECO
     - the reduced outline's routed database of the first release run
       (``make reduced`` at 937e9a8), whose drc failed on rule M1.e
     - ``macro_metal1: net13496: 2 Metal1 boxes nearer than 0.22 um to a
       macro, first u_profile.u_sram 1875.28 2164.18 1875.44 2164.76``,
       ``1 nets have Metal1 nearer than 0.22 um to a macro``, exit 1; on
       both layouts of 1296112 ``PASS``
   * - ``flow/check_floorplan.py``, spare cells
     - r21e's placed DEF with the first spare flip-flop ``PLACED``, the
       second group's XOR gate removed and the third group moved next to
       the fourth (``tests/cases/spares_bad.py``)
     - ``FAIL: spare spare_000_flop is PLACED, not FIXED``, ``FAIL: spare
       group 1 holds buf flop inv mux2 nand2 nor2 tie0 tie1``, ``FAIL: spare
       grid pitch 20.0 um is not within 15% of 200.0 um``, exit 1; on the
       undamaged DEF ``floorplan check passed``
   * - ``make measure``, spare count
     - the routed base database of release 1.0 (r20), which has no spares
     - ``measure: 0 spare cells, not 107 groups of 9``, exit 1
   * - ``make measure``, utilization
     - the reduced outline of r21d
     - ``measure: utilization 55.51% is not within 0.5 of 55%``
   * - ``flow/spare_list.py``
     - the routed base DEF of r20
     - ``spare_list: no instance named spare_* in ...``, exit 1
   * - the flow's constraint reader
     - an SDC with a pin pattern that matches nothing
     - ``sdc: get_pins u_apb.u_sync_gone.meta*/D matches nothing``
   * - ``flow/compare_outlines.py --same-die``
     - release 1.1's reduced DEF in place of a layout on the base die
     - ``FAIL: the dies differ: (0, 0, 3784800, 2386440) and (0, 0, 3370560,
       2386440)`` and a ``FAIL: pin ...`` line for each of the 21 east pins,
       such as ``pin out_ready: (3370200, 1592640) where (3784440, 1592640)
       was expected``, exit 1
   * - ``flow/spare_fix_cost.py``
     - the DEF of ``tests/cases/spare_cost_bad.py``: rows and a macro, no
       spare group
     - ``spare_fix_cost: no spare groups (spare_NNN_KIND) in
       build/spare_cost_bad/bad.def``, exit 1
   * - ``flow/spare_fix_cost.py --reach 200``
     - the DEF of ``tests/cases/spare_cost_bad.py --group``: one spare group
       at the west edge, three cells east of the macro
     - ``3 of 4 standard cells ... farther than 200 um`` and ``FAIL: 3
       standard cells farther than 200 um from every spare group``, exit 1
   * - ``flow/check_views.py --strip-sites 0``
     - the grade's LEF against release 1.1's reduced DEF
     - ``FAIL: SIZE 3784.8 BY 2386.44 is not the die (0, 0, 3370560, 2386440)``
       and a ``FAIL`` line for each of the 21 east pins, exit 1
   * - ``make measure-125``
     - the grade's layout r24, measured at commit a1bd670, which held it to
       the base outline's utilization
     - ``measure: utilization 50.68% is not within 0.5 of 49%``, exit 1 (a
       fault of the check, fixed in 9a292c9)
   * - ``flow/check_gate_enables.py``
     - the netlist of ``tests/cases/gate_enables_bad.py``: one gate's test
       enable on a tie cell, one on a NAND gate; and the grade's synthesized
       netlist of 318a3d6, whose inserted gates have it tied
     - ``tied_gate test enable ends on low``, ``logic_gate test enable ends
       on logic``, ``2 of 3 clock gates take their test enable from
       elsewhere than scan_en``, exit 1; on the synthesized netlist ``883 of
       897 clock gates ...``, exit 1; on the grade's final netlists of the
       trials ``897 clock gates, each test enable on the scan_en tree``
   * - ``flow/power_breakdown.py``
     - the table and DEF of ``tests/cases/power_bad.py``, the DEF without one
       of the three instances
     - ``power_breakdown: 1 instances of the table are not in the DEF, such
       as _000123_``, exit 1
   * - ``tools/gating_report.py``
     - the record and log of ``tests/cases/gating_bad.py``, the log without
       synthesis' note on its clock gates
     - ``gating_report: build/gating_bad/synth.log: no note of synthesis on
       its clock gates ...``, exit 1
   * - ``make measure-125``, setup paths' clocks
     - the grade's layout of trial r25a, read with a report format that
       expands the clock paths and so prints no clock network delay
     - ``measure: setup path u_fb6.u_sram to
       u_pool.buffer[6].capture[1]$_DFF_P_ without launch and capture
       clocks``, exit 1 (the format was then corrected)
   * - ``flow/check_floorplan.py``, north and south pins
     - the base outline's placed DEF (1.6's netlist) with ``scan_out[0]``
       moved to 400 um from the die's east edge, inside the reduced
       outline's 421.92 um strip (``tests/cases/strip_pin_bad.py``)
     - ``FAIL: pin scan_out[0] at x = 3384.8 lies east of the strip line
       3342.7``, exit 1; on the undamaged DEF ``floorplan check passed``
       (with 1.5's strip of 438.72 um the line stood at 3325.9)

The testbench's own checks were each seen to fail on a corrupted copy of a
case (a flipped data byte, a flipped out_last, a wrong counter, a missing
expected byte, a missing descriptor group, missing files) and on mutants of
the RTL; the sign-off mutant runs count those.

``make kit-drc`` and ``make gds-vs-def`` were removed in release 1.1, with
their scripts and bad inputs, since sign-off's drc and lvs end on both
outlines. The ``make kit-drc`` row above and their run records stay as
history.
