Release 1.6: two RTL repairs on all three levels
================================================

Release 1.6 repairs two faults of release 1.5's RTL that cases at the ports
showed against the requirements and the documents (design review, rows p8
and p9), and lays the base outline, the reduced outline and the 125 MHz
grade out again from the new netlist. Its bars are release 1.5's: SIGNOFF
PASS on every level, setup of at least +0.80 ns at slow (+0.40 ns in the
grade), hold of at least +0.10 ns at fast and at slow in both modes, the
power bars of 47.4, 46.4 and 55.3 mW, a clock pin slew of at most 135 ps at
typical, port register skew within 0.5 ns, IR drop within 2% per rail, the
base die and pins as at RTL freeze, the reduced outline's utilization within
its configuration's 55.0 to 55.5%, and the size check at the
specification's plan of 33,000 cells (at most 49,500).

The repairs
-----------

.. list-table::
   :header-rows: 1

   * - Row
     - Repair
     - Case, in run
     - On the RTL of 1.5
   * - p8
     - each position of the search carries its codeword's roots-allowed bit
       from its issue, so a hand-over behind east stalls applies no field
       of the new codeword to an earlier one's positions
     - ``stalled`` in ``backpressure``, with ``out_ready`` high one cycle
       in four
     - ``channel 0 byte 15: expected data 28 last 1 end 1 uncorr 0 corr 0,
       seen data a0 last 1 end 1 uncorr 1 corr 0``, every T = 0 codeword
       but the first flagged; in the fourth frame each T = 2 codeword left
       flagged in place of corrected (``expected ... corr 2, seen ...
       uncorr 1 corr 0``, seen with the error cap raised)
   * - p9
     - every symbol that ingress drops in ``hunt`` sets the channel's loss
       flag, so a frame period that lost its first spreading interval counts
       as lost
     - ``hunt`` in ``misframe`` (K = 2 on channel 0, K = 4 on channel 1)
     - ``channel 0 byte 0: expected data 00 last 1 end 1 uncorr 1 corr 0,
       seen data 0c last 0 end 0 uncorr 0 corr 0``, the burst restored

The cases were written from the documents by an engineer who did not write
the repairs, and each failed on release 1.5's RTL (commit c364b45) before
the repair was merged. The reference model follows the new rule (a symbol
dropped in ``hunt`` loses a saved burst its next frame). Both cases run
inside the bench's twelve runs. The repair adds one register bit to the
search's first stage and changes one term of ingress's loss flag; synthesis
at 9.43 ns gives 51,319 cells by sign-off's count (51,397 in 1.5) and 11,170
registers (11,169).

Trials
------

r31a, the three levels laid out from the new netlist in a worktree with
release 1.5's flow, read at sign-off's slack and electrical checks: base
+1.356 ns of setup and +0.125 ns of hold, reduced +1.050 and +0.106, grade
+0.659 and +0.110, every electrical item passed. The base record run r31, in
a clean clone of 622c89b, ended in SIGNOFF PASS with 29 checks, and its
routed DEF equals r31a's byte for byte. The reduced outline's run r31r
stopped at ``make measure``::

    Error: measure.tcl, 294 measure: utilization 55.54% is not within 0.5 of 55%

The layout held 757 more hold buffers than r30r, and its tree had made one
branch late: a ``sg13g2_buf_2`` drove leaves 300 to 380 um away that had
joined their registers' regions, 0.43 ns of slew at slow, and
``u_pool.buffer[7]``'s ingress registers took the clock 3.762 ns after the
edge against a mean of 3.059 (register skew 0.888 ns). Trial r31b sizes up
every tree driver whose loads see more than 0.255 ns (0.30 ns less the 15%
margin; the grade's 0.64 ns limit already did this): 17 drivers of the
reduced outline, none of the base outline or the grade, whose drivers over
the target are ``sg13g2_buf_16`` already and whose routed DEFs stayed byte
for byte. The reduced outline's register skew fell to 0.612 ns, but its
hold buffers only from 4,890 to 4,789, and utilization read 55.53%.

The specification's rule for the strip, applied to r31b's final layout
(4,302,170 um2 of cells, spares and macros at 55.25%), asks for 879.0
sites. Trial r31c at 879 sites (421.92 um) filled 55.04%, with a register
skew of 0.341 ns, 2,854 hold buffers, +1.216 ns of setup and +0.125 ns of
hold at sign-off; ``flow/compare_outlines.py`` found only the 21 east pins
moved, each by 421.92 um. The strip is now 879 sites (commit 7aebf4c), so
the reduced die is 16.8 um wider than in releases 1.4 and 1.5, and the
MAC's strip 16.8 um narrower.

The hold buffer count moves by hundreds between layouts of one netlist
(3,575 in the base outline against 5,647 in r30, 2,854 to 4,890 in the
reduced trials) and with it the reduced outline's utilization by up to half
a point, so the 55.0 to 55.5% band can be missed by a layout whose netlist
and strip both meet the rule.

Release runs
------------

The runs started from a clean clone of c34c079 with an empty ``build/``
beside the specification's locked limits, on 15 cores and 47 GB, four
threads a stage, one sign-off at a time. The runs are r32 (base), r32r
(reduced) and r32g (grade). The base record run r31 of 622c89b before them
passed too; c34c079 differs from it in the flow's settings and the
documents, and r32's routed DEF equals r31's byte for byte.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Peak memory
     - Result
   * - ``make signoff SIGNOFF_FLAGS=--record``
     - 1,595 s
     - 10.6 GB
     - SIGNOFF PASS, 29 passed, 5 not applicable (frozen, rebuilt, levels,
       faults, record); measure, scan-sim, xcheck, xcheck-netlist, picture,
       congestion, gate-enables, power-breakdown, gating-report and
       spare-reach passed
   * - ``make signoff-reduced SIGNOFF_FLAGS=--record``
     - 1,362 s
     - 11.7 GB
     - SIGNOFF PASS, 30 passed (frozen among them), 4 not applicable;
       compare_outlines, measure, picture, congestion, scan-sim,
       xcheck-netlist, gate-enables, power-breakdown, gating-report and
       spare-reach passed
   * - ``make signoff-125 SIGNOFF_FLAGS=--record``
     - 1,623 s
     - 10.8 GB
     - SIGNOFF PASS, 29 passed, 5 not applicable; compare_outlines
       ``--same-die`` (0 of 208 pins moved), measure, picture, congestion,
       scan-sim, xcheck-netlist, gate-enables, power-breakdown and
       gating-report passed
   * - ``make handoff``
     - not timed
     -
     - 36 files in the manifest; ``check_views`` passed on the reduced
       outline (879 sites) and the grade
   * - ``signoff run signoff/scdma_fec.toml --release``
     - 1,157 s
     - 10.9 GB
     - SIGNOFF PASS, 30 passed (lock 2 of 2, record 18 of 18), 4 not
       applicable
   * - ``signoff run signoff/scdma_fec_reduced.toml -D synth=build/synth -D layout=build/layout_reduced --release``
     - 1,151 s
     - 11.4 GB
     - SIGNOFF PASS, 31 passed (lock 1 of 1, frozen 3 of 3, record 17 of 17),
       3 not applicable
   * - ``signoff run signoff/scdma_fec_125.toml --release``
     - 1,161 s
     - 10.9 GB
     - SIGNOFF PASS, 30 passed (lock 2 of 2, record 18 of 18), 4 not
       applicable

The base record run's last lines::

    PASS  drc          3 of 3 items passed, 1345 s
    PASS  lvs          13 of 13 items passed, 1379 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS scdma_fec: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The reduced record run's last lines::

    PASS  drc          3 of 3 items passed, 1094 s
    PASS  lvs          13 of 13 items passed, 1131 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS scdma_fec_reduced: 30 passed; not applicable: rebuilt, levels, faults, record

The grade's record run's last lines::

    PASS  drc          3 of 3 items passed, 1345 s
    PASS  lvs          13 of 13 items passed, 1380 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS scdma_fec_125: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The clone's routed DEFs equal the worktree's trials byte for byte (base
r31a, reduced r31c, grade r31a)::

    e9fcf9c1d31d1d433f56205b32cb2b924e3415ac0dfa05d9dbfd8ae06b5b0b5c  build/layout/6_final.def
    7523af029cad16571be6c97bad942981af8ece57b4d3a6c758a4fcd128e1e7d4  build/layout_reduced/6_final.def
    f21b905f627b8cfba3c3a6c3e3761c6c642cf80e800b443b623906223b14bce7  build/layout_125/6_final.def

Before and after
----------------

Release 1.5 (r30, r30r, r30j) against release 1.6 (r32, r32r, r32g).
Timing, power, port register skew, register pin slew and IR drop are
sign-off's; register skew and slew over every clock pin are
``make measure``'s; spare reach is ``flow/spare_fix_cost.py``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, 1.5
     - Base, 1.6
     - Reduced, 1.5
     - Reduced, 1.6
     - Grade, 1.5
     - Grade, 1.6
   * - Setup slack at slow
     - +0.845 ns
     - +1.356 ns
     - +1.231 ns
     - +1.216 ns
     - +0.740 ns
     - +0.659 ns
   * - Hold slack at fast and at slow, both modes
     - +0.118, +0.338 ns
     - +0.125, +0.330 ns
     - +0.122, +0.369 ns
     - +0.125, +0.378 ns
     - +0.114, +0.305 ns
     - +0.110, +0.341 ns
   * - Power on the workload at typical
     - 41.198 mW
     - 41.080 mW
     - 40.125 mW
     - 39.665 mW
     - 48.490 mW
     - 47.517 mW
   * - Cells synthesized (sign-off's count), size check
     - 51,397, 48,461
     - 51,319, 48,307
     - the same netlist
     - the same netlist
     - 51,165, 48,812
     - 51,076, 48,309
   * - Hold buffers in the routed layout
     - 5,647
     - 3,575
     - 4,133
     - 2,854
     - not counted
     - not counted
   * - Utilization with the spares
     - 49.09%
     - 48.94%
     - 55.45% (914 sites)
     - 55.04% (879 sites)
     - 50.65%
     - 50.62%
   * - Register skew at slow (``make measure``)
     - 0.715 ns
     - 0.533 ns
     - 0.676 ns
     - 0.341 ns
     - 0.610 ns
     - 0.960 ns
   * - Port register skew, ``clk`` at slow
     - 0.155 ns
     - 0.114 ns
     - 0.210 ns
     - 0.112 ns
     - 0.352 ns
     - 0.108 ns
   * - Clock pin slew at typical, every pin, registers
     - 108.2, 66.1 ps
     - 80.8, 73.3 ps
     - 81.0, 76.9 ps
     - 94.0, 62.0 ps
     - 98.7, 68.9 ps
     - 102.9, 63.4 ps
   * - IR drop, VDD and VSS
     - 0.3451%, 0.3234%
     - 0.3540%, 0.3103%
     - 0.3292%, 0.2603%
     - 0.3791%, 0.2654%
     - 0.4258%, 0.3889%
     - 0.4081%, 0.3628%
   * - Frame drain, Reed-Solomon latency (workload)
     - 4,190, 150 cycles
     - 4,190, 150 cycles
     - 4,190, 150 cycles
     - 4,190, 150 cycles
     - 4,190, 150 cycles
     - 4,190, 150 cycles
   * - Farthest standard cell from a spare group
     - 198.3 um
     - 198.3 um
     - 196.2 um
     - 198.0 um
     - 200.0 um
     - 206.6 um (after the run)
   * - First global route over the adjusted capacity
     - 12 edges by 13 tracks, 8 in the north channel
     - 1 edge by 1 track, in the north channel
     - 5 edges by 5 tracks, 3 in the north channel
     - 15 edges by 17 tracks, 10 in the north channel, 4 in the middle
     - none
     - 31 edges by 33 tracks, 30 in the middle channel

Routing is clean on every level (0 router violations, 0 antenna
violations), drc 0 violations and lvs 0 faults. The base outline's setup
rose to +1.356 ns, its worst path now the west input budget
(``sym_i[6]`` into ``u_ingress.in_i[6]``); the Viterbi to sequencer paths
of 1.5 no longer lead. The grade's setup fell to +0.659 ns on
``u_seq.dq_rd_ptr[2]`` into ``u_seq.desc_ready``, inside its 0.40 ns
reserve, and its register skew rose to 0.960 ns (latest
``u_pool.pair1_west[2]`` at 3.336 ns against a mean of 2.553 ns); its cause
was not looked for, and port register skew and hold stay within their
bars. The first global route of the reduced outline and of the grade puts
more tracks over the adjusted capacity in the channels than in 1.5, and
both route clean.

The rtl check leaves 17 of 37,309 compare points to 20,000 random cycles on
the 106 MHz outlines and 15 on the grade, the solver's accumulator
``u_rs.u_solver.acc``; its 64 random runs found no difference, and the
equivalence check against the synthesized netlist proved every register.
The mutants check caught 50 of 50 on every level, the grade included.

The grade's spare reach is not a step of ``make signoff-125``; it was run by
hand on r32g's routed DEF after its release run::

    1 of 81206 standard cells (spares and fill apart) farther than 200 um from a spare group
    farthest standard cell _057077_ at (136.3, 801.4) um, 206.6 um from spare_152
    FAIL: 1 standard cells farther than 200 um from every spare group

The cell is an ``sg13g2_inv_2`` in the west band. A fix there costs
0.337 ns with an inverter, 0.387 ns with a buffer and 0.410 ns with a
NAND2, against the grade's 0.40 ns reserve. The cells of the five worst
setup paths lie at most 166.1 um from a group, a fix of at most 0.594 ns
(XOR2), inside that path's +0.659 ns. The grade was not laid out again for
this, and the miss stands in the README's open items.

What was not run
----------------

No layout of release 1.5 was rebuilt from its own commit in this release.
Trials r31a to r31c ran sign-off's slack and electrical checks alone (and
r31b only ``make measure``). The cases of p8 and p9 ran on release 1.5's
RTL in a scratch worktree, not as a complete sign-off. The hold buffer
count of the grade was not taken. CI (``.ci/run`` with an empty ``HOME``)
passed 8 steps of 8 in 324 s on bec1855, whose changes from c34c079 are
documents only.
