Release 1.5: the RTL repairs on all three levels
================================================

Release 1.5 repairs seven faults of the RTL that cases at the ports showed
against the requirements and the documents (design review, rows p1 to p7),
and lays the base outline, the reduced outline and the 125 MHz grade out
again from the new netlist. Its bars were those of release 1.4 for the
106 MHz outlines and of release 1.3 for the grade: SIGNOFF PASS on every
level, setup of at least +0.80 ns at slow (+0.40 ns in the grade), hold of
at least +0.10 ns at fast and at slow in both modes, the power bars of 47.4,
46.4 and 55.3 mW, a clock pin slew of at most 135 ps at typical, port
register skew within 0.5 ns, IR drop within 2% per rail, the base die and
pins as at RTL freeze, and the size check at the specification's plan of
33,000 cells (at most 49,500).

The repairs
-----------

Each repair has a case that failed on the RTL of release 1.4 and passes on
the new one. The cases were written from the documents by engineers who did
not write the repair, and each was seen to fail before its repair landed.

.. list-table::
   :header-rows: 1

   * - Row
     - Repair
     - Case, in run
     - On the RTL of 1.4
   * - p1
     - a saved burst is restored only when no frame of its channel was
       lost since the save
     - ``sixteen``, ``queued``, ``disable`` in ``misframe``
     - the lost-burst byte missing, the next frame's mini-slots taken as the
       burst's end (``expected data 00 last 1 end 1 uncorr 1, seen data 30``)
   * - p2
     - the lost-burst byte only for a burst with a codeword still owed
     - ``ended`` in ``misframe``
     - ``unexpected byte 00 (last 1) after its 100 expected bytes``,
       ``ctx_drop`` set
   * - p3
     - the evaluator from the locator's recursion, 2T x 3 + 1 solver cycles
       a codeword
     - ``pace``, ``pace_t1``, ``pace_t4`` in ``latency``
     - ``PERF_DRAIN_MAX`` 5,160, 9,576 and 5,236 (limit 4,399)
   * - p4
     - a read whose read-ahead runs low goes before an ingress write
     - ``ingress`` in ``corners``
     - ``PERF_DRAIN_MAX`` 5,272 and ``PERF_BOUNDARY_MAX`` 36
   * - p5
     - the boundary assertion counts only what the sequencer causes
     - ``boundary`` in ``order`` and in ``backpressure``
     - the assertion at ``burst_sequencer.v:992`` stopped the run
   * - p6
     - the reset flag's phase, and every access that sees the flag refused
     - the ``reset_access`` sweeps in ``reset_core``
     - writes ended without PSLVERR and ``IRQ_ENABLE`` read 0x1F (5 of 20
       points of the first sweep, 18 of 60 of the second)
   * - p7
     - the staged ``PROFILE_LO`` half not loaded in a reset cycle
     - the staging sweep in ``reset_core``
     - ``the staged half changed from 0f0f0f0f to c0de000e`` after a write
       that ended with PSLVERR

The nine new cases run inside the twelve runs of the bench, which is
sign-off's limit. A second case, ``shrink`` in ``profile``, was added for the
one mutant that survived the first function run on the new RTL (a page
return of a three-page frame that also freed slot 6); sign-off's mutants
check then caught 50 of 50 drawn.

The solver of p3 took 808 cells out of synthesis at 9.43 ns, the pool of p4
added about 330, the sequencer of p1, p2 and p5 about 120 and the bridge of
p6 none; synthesis moves by several hundred cells between equivalent forms
of one line, so these shares are rough. The new netlist has 51,397 cells by
sign-off's count (51,312 in 1.4), 48,461 for the size check, and 11,169
registers (10,881).

Trials
------

r29a, the base outline from the final RTL with the flow's margins of 1.4
(repair aimed at 0.05 ns of setup), failed sign-off's slack check and
nothing else but the record::

    FAIL  slack        29 of 30 items passed, 222 s
      fail setup/func/slow_1p08V_125C: -0.028239 ns (at least 0),
           u_viterbi.pm[16]$_DFFE_PP_/Q to u_seq.mv_entry[2][17]$_DFFE_PP_/D;
           2 of 24816 endpoints miss, by 0.05512 ns in all

The path runs from the Viterbi decoder's path metrics through the survivor
read into the sequencer's move queue, 8.2 ns of logic ending in two
``sg13g2_nand4_1`` that drive 49 and 32 fF (1.00 and 0.71 ns), and five hold
buffers (0.55 ns) that repair put at the shared endpoint for the short path
from ``u_rs.park_data``. The flow's own extraction read the path at
+0.35 ns, sign-off 0.38 ns less, since sign-off takes the slow corner's wires
12% above the nominal extraction. With repair aimed at 0.05 ns nothing
looked at it, and 345 endpoints lay under 1.3 ns at sign-off.

r29b aims repair on the tree, on the global routes and in the eco at
1.2 ns (``flow/settings.tcl``; the grade keeps its own margins). Sign-off's
slack check read +0.845 ns on the same path family
(``u_viterbi.pm[58]`` into ``u_seq.mv_entry[2][20]``) and +0.118 ns of hold
at fast, at the same utilization of 49.09%. The reduced outline from it,
r29c, read +1.231 and +0.122 ns at 55.45%, inside the 55.0 to 55.5% of its goal, so the strip stays at 914
sites. r29d gave the hold repairs the same setup margin
(``repair_timing -hold -setup_margin 1.2``) to keep hold buffers off such
shared endpoints; its routed DEF was equal to r29b's byte for byte, so the
option changes nothing here and was not kept. r29e, the grade from the same
netlist with its own margins, read +0.712 ns of setup and +0.118 ns of hold
at sign-off.

The grade's first release run, r30g (commit 67aed76), passed every check
but one::

    FAIL  electrical   17 of 19 items passed, 199 s
      fail slew/func/slow_1p08V_125C: 2 pins over; worst load_slew30750/A 0.6574 ns
           (at most 0.64), load_slew30439/X 0.6414 ns (at most 0.64)

The two pins are the ends of one net, 787 um from an ``sg13g2_buf_2`` to the
next repeater, which the flow's final report held under the limit, since its extraction is 12% lighter at slow than sign-off's. Trial
r30h kept a quarter of the limit in hand instead of 15% and failed on three
pins (0.686 ns): the eco's legalizer had found no free row near a new buffer
and moved it 244.6 um (``DPL-9537``), after the eco's repair had run. Trial
r30i keeps the quarter and, in the eco, estimates the wires again after
legalization and repairs slew once more before routing (43e2797, the grade
alone): sign-off's electrical and slack checks passed, 19 of 19 and 30 of
30, with +0.740 ns of setup and +0.114 ns of hold. The clone was brought to
43e2797 and the grade's release run repeated as r30j; its routed DEF equals
r30i's byte for byte.

Release runs
------------

The runs started from a clean clone of 67aed76 with an empty ``build/``
beside the specification's locked limits, on 15 cores and 47 GB, four
threads a stage, one sign-off at a time. The runs are r30 (base), r30r
(reduced), r30g (the grade's first run) and r30j (the grade at 43e2797,
whose changes from 67aed76 touch only the grade's flow and documents).

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Peak memory
     - Result
   * - ``make signoff SIGNOFF_FLAGS=--record``
     - 1,743 s
     - 10.9 GB
     - SIGNOFF PASS, 29 passed, 5 not applicable (frozen, rebuilt, levels,
       faults, record); measure, scan-sim, xcheck, xcheck-netlist, picture,
       congestion, gate-enables, power-breakdown, gating-report and
       spare-reach passed
   * - ``make signoff-reduced SIGNOFF_FLAGS=--record``
     - 2,171 s
     - 11.6 GB
     - SIGNOFF PASS, 30 passed (frozen among them), 4 not applicable;
       compare_outlines, measure, picture, congestion, scan-sim,
       xcheck-netlist, gate-enables, power-breakdown, gating-report and
       spare-reach passed
   * - ``make signoff-125 SIGNOFF_FLAGS=--record``
     - 1,484 s (r30j, flows included)
     - 10.9 GB
     - SIGNOFF PASS, 29 passed, 5 not applicable; compare_outlines
       ``--same-die`` (0 of 208 pins moved), measure, picture, congestion,
       scan-sim, xcheck-netlist, gate-enables, power-breakdown and
       gating-report passed. r30g before it, at 67aed76: SIGNOFF FAIL on
       electrical, 28 passed, 1,399 s
   * - ``make handoff``
     - 299 s at 43e2797 (79 s at 67aed76 before the grade's second run)
     -
     - 36 files in the manifest; ``check_views`` passed on the reduced
       outline and the grade
   * - ``signoff run signoff/scdma_fec.toml --release``
     - 1,066 s
     - 10.5 GB
     - SIGNOFF PASS, 30 passed (lock 2 of 2, record 18 of 18), 4 not
       applicable
   * - ``signoff run signoff/scdma_fec_reduced.toml -D layout=build/layout_reduced --release``
     - 1,196 s
     - 12.1 GB
     - SIGNOFF PASS, 31 passed (lock 1 of 1, frozen 3 of 3, record 17 of 17),
       3 not applicable
   * - ``signoff run signoff/scdma_fec_125.toml --release``
     - 1,100 s
     - 11.2 GB
     - SIGNOFF PASS, 30 passed (lock 2 of 2, record 18 of 18), 4 not
       applicable

The base record run's last lines::

    PASS  drc          3 of 3 items passed, 1484 s
    PASS  lvs          13 of 13 items passed, 1488 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS scdma_fec: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The reduced record run's last lines::

    PASS  drc          3 of 3 items passed, 1840 s
    PASS  lvs          13 of 13 items passed, 1920 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS scdma_fec_reduced: 30 passed; not applicable: rebuilt, levels, faults, record

The grade's record run r30j's last lines::

    PASS  lvs          13 of 13 items passed, 1213 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS scdma_fec_125: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The clone's routed DEFs equal the worktree's trials byte for byte where the
trial used the same inputs (base r29b, reduced r29c, grade r30i)::

    9abb0e5851d3774fafab9422d1a96777174e8f859f790e82bef81b68e6ec9d49  build/layout/6_final.def
    595c4c8a56794f9c9f0b03af2152248ab20480ffef1b6ed3cb33125e0628ff25  build/layout_reduced/6_final.def
    5e5ed952b0ff79c32f1bef571e24d7745c83ea718888bf983ee33c1967cd1c32  build/layout_125/6_final.def

Before and after
----------------

Release 1.4 (r28, r28r) and 1.3 (r26) against release 1.5 (r30, r30r,
r30j). Timing, power, port register skew, register pin slew and IR drop are
sign-off's; register skew, slew over every clock pin and the gates' lead
are ``make measure``'s; spare reach is ``flow/spare_fix_cost.py``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, 1.4
     - Base, 1.5
     - Reduced, 1.4
     - Reduced, 1.5
     - Grade, 1.3
     - Grade, 1.5
   * - Setup slack at slow
     - +1.487 ns
     - +0.845 ns
     - +1.676 ns
     - +1.231 ns
     - +0.515 ns
     - +0.740 ns
   * - Hold slack at fast and at slow, both modes
     - +0.122, +0.255 ns
     - +0.118, +0.338 ns
     - +0.126, +0.287 ns
     - +0.122, +0.369 ns
     - +0.120, +0.289 ns
     - +0.114, +0.305 ns
   * - Power on the workload at typical
     - 40.274 mW
     - 41.198 mW
     - 39.430 mW
     - 40.125 mW
     - 48.074 mW
     - 48.490 mW
   * - Sequential, clock, combinational, macro power
     - 18.303, 15.612, 2.925, 3.434 mW
     - 18.356, 16.578, 2.834, 3.431 mW
     - 18.275, 14.911, 2.810, 3.434 mW
     - 18.383, 15.403, 2.909, 3.430 mW
     - 21.4, 18.8, 3.9, 4.0 mW
     - 21.559, 18.922, 3.972, 4.037 mW
   * - Cells synthesized (sign-off's count), size check
     - 51,312, 48,376
     - 51,397, 48,461
     - the same netlist
     - the same netlist
     - 51,177, 48,687
     - 51,165, 48,812
   * - Utilization with the spares
     - 48.74%
     - 49.09%
     - 55.14%
     - 55.45%
     - 50.31%
     - 50.65%
   * - Register skew at slow (``make measure``)
     - 0.513 ns
     - 0.715 ns
     - 0.490 ns
     - 0.676 ns
     - 0.716 ns
     - 0.610 ns
   * - Port register skew, ``clk`` at slow
     - 0.204 ns
     - 0.155 ns
     - 0.196 ns
     - 0.210 ns
     - 0.167 ns
     - 0.352 ns
   * - Clock pin slew at typical, every pin, registers
     - 89.8, 65.4 ps
     - 108.2, 66.1 ps
     - 95.2, 75.3 ps
     - 81.0, 76.9 ps
     - 97.5, 65.3 ps
     - 98.7, 68.9 ps
   * - IR drop, VDD and VSS
     - 0.3009%, 0.2456%
     - 0.3451%, 0.3234%
     - 0.3256%, 0.2688%
     - 0.3292%, 0.2603%
     - 0.4441%, 0.3937%
     - 0.4258%, 0.3889%
   * - Frame drain, Reed-Solomon latency (workload)
     - 4,190, 145 cycles
     - 4,190, 150 cycles
     - 4,190, 145 cycles
     - 4,190, 150 cycles
     - 4,190, 145 cycles
     - 4,190, 150 cycles
   * - Farthest standard cell from a spare group
     - 198.3 um
     - 198.3 um
     - 194.6 um
     - 196.2 um
     - under 200 um
     - 200.0 um (after the run)
   * - First global route over the adjusted capacity
     - 6 edges by 6 tracks, none in the channels
     - 12 edges by 13 tracks, 8 tracks in the north channel
     - 2 edges by 2 tracks
     - 5 edges by 5 tracks, 3 in the north channel
     - 7 edges by 8 tracks, 6 in the south channel
     - none

Routing is clean on every level (0 router violations, 0 antenna
violations), drc 0 violations and lvs 0 faults. Setup fell on the 106 MHz
outlines because the new netlist's Viterbi to sequencer and Viterbi to
descrambler paths are longer than release 1.4's; the repair keeps the
0.80 ns reserve on both. The clock pin slew over every pin of the base
outline rose to 108.2 ps at ``clockgate$_361/CLK``, within the 135 ps kept.
Register skew at slow rose by 0.20 ns on both outlines, against the 0.1 ns
that release 1.4 held it to: the latest registers are the middle channel's
``u_pool.pair1_east`` (3.562 ns, base) and ``u_pool.buffer[4]``'s ingress
registers (3.548 ns, reduced). Sign-off's clock skew read 0.759 ns on r29a,
with the margins of 1.4, and 0.716 ns on r30, so the rise comes with the
netlist and not with the repair's margin. Its cause in the tree was not found; port register skew
stays at 0.155 and 0.210 ns and hold at +0.118 and +0.122 ns.

The rtl check's proof now leaves 16 of its 37,306 compare points to 20,000
random cycles on both outlines, the solver's accumulator ``u_rs.u_solver.acc``
(in 1.4 one point, ``u_seq.s_lk[7]``); its 64 random runs found no
difference, and the equivalence check against the synthesized netlist proved
every register.

Bringing the clone to 43e2797 gave ``flow/settings.tcl`` and ``flow/eco.tcl``
new dates, so make laid the base outline out again before the grade's run
r30j; its routed DEF is byte-equal to r30's. The ``--release`` runs of the
base and reduced outlines followed their record runs, and the grade's
followed r30j, each on the clone's own ``runs/signoff.csv``.

The grade's mutants check passed its bars in r30j and in its ``--release``
run with one survivor in control logic, ``rtl/rs_decoder.v:268: '!abandon'
stuck at 1, in the logic of u_rs.syn_take``, which the 106 MHz levels' run
of the same draw, at 9.43 ns, caught in ``backpressure``'s ``park`` case.
The mutant matters only when a frame parks while the syndrome unit is still
inside an earlier codeword with a byte queued, which the random stalls reach
at 9.43 ns but not at 8.0 ns in one pass. After the release runs
``backpressure`` runs the ``park`` case a second time under the stalls that
follow on from the first (``tb/scdma_fec_tb.sv``). Sign-off's lock, design,
bench and mutants checks of the grade's configuration then caught it (channel
5 bytes 2230 and 2452 wrong, a counter 7 against 6) with no survivor, and
``make ci-function`` passed at 9.43 ns, coverage included, in 76 s. The
release runs above used the bench without the second pass.

What was not run
----------------

No layout of release 1.4 or 1.3 was rebuilt from its own commit in this
release. The grade's trial r29e ran sign-off's slack alone, and r30h and
r30i its electrical and slack checks alone. The grade's spare reach
(``flow/spare_fix_cost.py --reach 200`` and the five worst paths) is not a
step of ``make signoff-125``; it was run by hand on r30j's routed DEF after
its release run: every one of the 79,959 standard cells within 200 um of a
group (farthest 200.0 um), the five worst paths' cells at most 195.1 um
from one (a fix of 0.318 to 0.672 ns, inside the path's own +0.740 ns).
