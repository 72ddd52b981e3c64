Release 1.3: power recovery of the 125 MHz grade
================================================

Release 1.3 lays the 125 MHz grade ``scdma_fec_125`` out again with clock
gates in its synthesis and spare groups of its own, and keeps both 106 MHz
outlines as released in 1.1. Its bars were sign-off's workload power at
typical of at most 55.3 mW (30% below release 1.2's 79.1 mW), SIGNOFF PASS
and ``--release`` for the grade, and every margin of 1.2: setup of at least
+0.40 ns at slow, hold of at least +0.10 ns at fast and at slow in both
modes, a clock pin slew of at most 135 ps at typical over every clock pin,
port register skew within 0.5 ns, IR drop within 2% per rail, 0.64 ns on
every net, no pin moved and eight chains within 10%; and the 106 MHz
outlines' routed DEFs equal to release 1.1's. The trials that led to it are
in ``power_125.rst``.

Release runs
------------

Both runs started from a clean clone with an empty ``build/``, on 15 cores
and 47 GB, four threads a stage, and built the base outline, the reduced
outline and the grade before the grade's sign-off.

r26a, commit 0be4130. The flows took 198, 202 and 242 s. ``make -k
signoff-125 SIGNOFF_FLAGS=--record`` was stopped after 26 of its checks had
run, since one had failed::

    FAIL  crossings    6 of 7 items passed, 277 s
      fail reset/rst_n: presetn to u_rst_apb.meta: stage 1 of 2 (u_rst_apb.meta) must feed one
           flip-flop of its own clock and nothing else, and feeds scan_lockup_1, u_rst_apb.rst

The grade's pclk segment of chain 0 had ended on the first stage of the APB
reset synchronizer, so its output fed the lockup latch into the clk part of
the chain beside its second stage. The flow kept first stages off the ends
of chains only, and the trials had not run the crossings check. Commit
ed89bb1 puts a first stage that a flop of another domain follows before the
nearest earlier flop of its own domain (``scan: first stage
u_rst_apb.meta$_DFF_P_ moved before u_apb.irq$_SDFF_PP0_``); the base
outline has no such stage and its DEF stayed release 1.1's. A trial of that
commit (r25h) then left six scan enable pins at 0.770 ns, fixed in 0a40bb3
by repairing the tree again in the ECO (r25i, whose routed DEF the release
run rebuilt byte for byte: SHA-256 7c59ca8e...).

r26, commit 0a40bb3. The flows took 168 s (base), 160 s (reduced) and
209 s (grade).

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Peak memory
     - Result
   * - ``make -k signoff-125 SIGNOFF_FLAGS=--record``
     - 2,281 s
     - 20.9 GB
     - SIGNOFF PASS, 29 passed, 5 not applicable; compare_outlines,
       measure, scan-sim, xcheck, xcheck-netlist, picture, congestion,
       gate-enables, power-breakdown and gating-report passed
   * - ``signoff run signoff/scdma_fec_125.toml --release``
     - 2,161 s
     - 20.3 GB
     - SIGNOFF PASS, 30 passed (lock 3 of 3, record 18 of 18), 4 not
       applicable
   * - ``make handoff``
     - 229 s
     -
     - 36 files in the manifest; ``check_views`` passed on the reduced
       outline and the grade

The record run's last lines::

    PASS  lvs          13 of 13 items passed, 2030 s
    PASS  drc          3 of 3 items passed, 2135 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS scdma_fec_125: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    figures: bench_frame_drain_cycles=4190 bench_rs_latency_cycles=145 synth_cells=51177
      die_area_um2=9.0322e+06 core_area_um2=8.7756e+06 cell_area_um2=1.4244e+06
      wire_length_um=5.3198e+06 power_mw=48.074 period_ns=8 setup_slack_ns=0.51478
      hold_slack_ns=0.11992

The same clone rebuilt both 106 MHz outlines from the RTL to their routed
DEFs, whose SHA-256 sums equal those of release 1.1's hand-off manifest, so
neither was signed off again (r26a's clone gave the same sums)::

    a5cd6481e3970656dd4d4986bcdcab7b9411d3745afeb971ef4b84ab12e472d8  build/layout/6_final.def
    c1151ed596b3b53543921068d8a16de7d9e547c016be0e10069aa7afab0db259  build/layout_reduced/6_final.def

Before and after
----------------

The grade of release 1.2 (r24) against that of release 1.3 (r26). Timing,
power, skew of the port registers and IR drop are sign-off's; insertion,
gated and ungated arrivals, clock slew over every pin, cells placed and
utilization are ``make measure-125``'s (r24's measured again with 0a40bb3's
script, which adds the gates' figures); the power split is
``flow/power_breakdown.py`` on sign-off's per-instance table.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (r24)
     - Release 1.3 (r26)
   * - Power on the workload at typical
     - 79.065 mW
     - 48.074 mW (39.2% less)
   * - Sign-off's sequential, clock, combinational, macro and leakage power
     - 49.254, 21.756, 4.014, 4.041, 0.027 mW
     - 21.386, 18.767, 3.880, 4.041, 0.028 mW
   * - Registers, clock tree buffers, clock gates (the split)
     - 49.254, 21.709, 0.047 mW
     - 21.386, 16.876, 1.891 mW
   * - Clock gates
     - 14, all of the rtl
     - 897: 883 of synthesis (615 of eight bits, 158 of seven, 110 of two
       to six) and the rtl's 14
   * - Registers behind a gate (``make measure-125``)
     - 1,288 of 10,887
     - 7,646 of 10,948
   * - Cells synthesized (sign-off's count)
     - 65,106
     - 51,177
   * - Size check, buffers and ties aside
     - 60,825
     - 48,687
   * - Standard cells placed, spares apart
     - 91,848
     - 80,423
   * - Setup slack at slow
     - +0.648 ns (``u_viterbi.br_first`` into ``surv_store[8].word[50]``)
     - +0.515 ns (``u_seq.dq_rd_ptr[1]`` into ``u_seq.desc_ready``)
   * - Hold slack at fast, ``func`` and ``shift``
     - +0.123 and +0.123 ns
     - +0.120 and +0.120 ns
   * - Hold slack at slow, ``func`` and ``shift``
     - +0.350 and +0.350 ns
     - +0.289 and +0.289 ns
   * - Clock pin slew at typical, every pin (``make measure-125``)
     - 75.6 ps at ``u_fb6.u_sram/A_CLK``
     - 97.5 ps at ``u_rs.u_solver.u_window_gate.u_cell/CLK``
   * - Clock pin slew at typical, registers (sign-off)
     - 62.3 ps
     - 65.3 ps
   * - ``clk`` insertion at slow, register skew
     - 2.340 to 2.836 ns, 0.495 ns
     - 2.325 to 3.040 ns, 0.716 ns
   * - Gated registers' mean against the ungated, slow and fast
     - +0.054 and +0.022 ns
     - -0.051 and -0.026 ns
   * - Gates' clock pins ahead of their registers' mean at slow
     - 0.692 to 0.763 ns
     - 0.195 to 0.793 ns, mean 0.389 ns
   * - Enables' setup at the gates, slow
     - +3.406 ns
     - +1.121 ns
   * - SRAM clock lead on the registers' mean at slow
     - 1.298 to 1.564 ns
     - 1.368 to 1.637 ns
   * - Port register skew at slow
     - 0.079 ns
     - 0.167 ns
   * - IR drop, VDD and VSS
     - 0.6459% and 0.6017%
     - 0.4441% and 0.3937%
   * - Utilization with the spares
     - 50.68%
     - 50.31%
   * - Spare groups
     - 107
     - 168
   * - Standard cells farther than 200 um from a spare group
     - 12,495 of 91,848 (farthest point 1,962 um)
     - 0 of 80,423 (farthest cell 199.9 um)
   * - First global route over the adjusted capacity
     - 5 gcell edges by 5 tracks, none in the channels
     - 7 gcell edges by 8 tracks, 6 in the south channel, all with free
       tracks

Power by unit, each unit with its registers, gates, share of the clock tree
and the logic that feeds them (``flow/power_breakdown.py``; the SRAMs and
the rest are the frame buffers, the other macros, ties and the scan enable
tree):

.. list-table::
   :header-rows: 1

   * - Unit
     - r24 (mW)
     - r26 (mW)
   * - ``u_pool`` (frame buffers' registers)
     - 21.407
     - 16.088
   * - ``u_rs`` (Reed-Solomon decoder)
     - 14.325
     - 5.762
   * - ``u_seq`` (burst sequencer)
     - 11.606
     - 3.741
   * - ``u_viterbi``
     - 9.683
     - 6.712
   * - ``u_ingress``
     - 6.647
     - 5.382
   * - ``u_reader``
     - 4.748
     - 1.367
   * - ``u_csr``
     - 2.398
     - 0.752
   * - ``u_descr``
     - 1.048
     - 0.409
   * - ``u_bridge``, ``u_apb``, ``u_out``
     - 1.203
     - 0.688
   * - spare cells
     - 0.723
     - 1.873
   * - SRAMs and the rest
     - 5.274
     - 5.298

``u_pool`` keeps most of its power: its input, capture and merge registers
in the channels load in every clock and have no enable. The spare cells
draw more because the grade has 168 spare flip-flops on the clock in place
of 107.

Worst setup paths and their clocks
----------------------------------

Sign-off's five worst setup paths at slow in r26, with the clock's arrival
at the launching and the capturing register (late and early edge, 5% OCV;
for a west input, the port budget's reference):

.. list-table::
   :header-rows: 1

   * - Path
     - Slack (ns)
     - Launch (ns)
     - Capture (ns)
   * - ``u_seq.dq_rd_ptr[1]`` to ``u_seq.desc_ready``
     - +0.515
     - 2.615
     - 2.355
   * - ``u_seq.dq_rd_ptr[1]`` to ``u_seq.dq_count[4]``
     - +0.642
     - 2.615
     - 2.333
   * - ``sym_i[3]`` to ``u_ingress.in_i[3]``
     - +0.691
     - 2.605
     - 2.516
   * - ``sym_q[6]`` to ``u_ingress.in_q[6]``
     - +0.702
     - 2.605
     - 2.514
   * - ``sym_i[1]`` to ``u_ingress.in_i[1]``
     - +0.725
     - 2.605
     - 2.513

Both registers of the worst path are ungated (``dq_rd_ptr[1]`` has an
enable but keeps its multiplexer), so its capture 0.260 ns
before its launch is the spread of the tree with the 5% derate at both ends,
not a gated branch. No path into the survivor store is among the five worst;
release 1.2's worst path, ``u_viterbi.br_first`` into
``surv_store[8].word[50]`` (+0.648 ns), captured behind the rtl gate at
2.29 ns against 2.57 ns at launch. ``make measure-125`` gives the five worst
register paths in the flow's extraction with the same columns.

Clock gates and ungated registers
---------------------------------

``make gating-report`` on r26 (``tools/gating_report.py``)::

    registers 10881: 1024 behind 13 gates of the rtl, 6622 behind 883 gates of synthesis, 3235 ungated
    gates of synthesis by registers behind each: 1 x 2, 4 x 3, 16 x 4, 16 x 5, 73 x 6, 158 x 7, 615 x 8
    ungated 3235: 2396 without an enable; 839 with one: 96 kept as busy on the workload, 88 in sets
      below the fewest bits, 0 with a late or untimed enable, 655 kept with their multiplexer by
      synthesis (81 of them registers that the constraints' crossing exceptions name)
    duty of the gates of synthesis: median 0.0002, 90th percentile 0.1498, largest 0.9067;
      81.2% at most 0.1
    power at typical on the workload: a gate of synthesis 2.09 uW on average, an ungated register 4.76 uW

The rtl's ``u_poly_gate`` clocks 33 gates of synthesis, so the register
record counts 13 rtl gates with registers of their own. Every gate's test
enable is on the scan enable tree (``check_gate_enables: 897 clock gates,
each test enable on the scan_en tree, 9 to 12 buffers deep``), and ``make
scan-sim-125`` shifted all eight chains (1,361 and 7 x 1,360 flops).

Setup reserve and spare reach
-----------------------------

``flow/spare_fix_cost.py`` on r26's DEF: ``--reach 200`` gives 0 of 80,423
standard cells farther than 200 um from a group, the farthest
``u_pool.cq_mem[6][48]`` at 199.9 um from ``spare_101``. With ``--paths`` on
sign-off's setup report (the same layout's, trial r25i) and ``--worst 5``,
the cells of the five worst paths lie at most 183.0 um from a group
(``input13228``, the west input buffer, from ``spare_122``), where a
one-gate fix costs 0.298 ns (inverter), 0.353 ns (buffer), 0.369 ns
(NAND2), 0.410 ns (NOR2), 0.559 ns (MUX2) and 0.639 ns (XOR2). At the
farthest cell (``--distance 199.9``) the costs are 0.326, 0.378, 0.399,
0.442, 0.587 and 0.685 ns. The tool's farthest point of cell area, 553.1 um
from a group at (1,080.2, 22.7) um, lies in the macros' halo below the
bank, where no cell stands.

Hand-off and CI
---------------

``make handoff`` put the routed databases, DEFs and views of the three
layouts in ``build/handoff/base``, ``reduced`` and ``base_125``, 12 files
each: the database and DEF, LEF, SPEF, netlist, GDS, spare list, Liberty at
slow, typical and fast, each written in a session with that one corner
loaded, and SDC for ``func`` and ``shift``. Its manifest is
``runs/handoff_manifest.tsv``; it names the commit as 0a40bb3 "dirty"
because the clone then held the record run's ``runs/signoff.csv`` and
pictures, which no view reads. The 24 files of the two 106 MHz outlines
have the same size and SHA-256 sum as in release 1.1's manifest, and
``check_views.py`` held the reduced outline's LEF to its die and pin order
and the grade's LEF to the base die and pins.

CI (``.ci/run`` in a fresh clone with an empty ``HOME``) passed 8 steps of
8 in 489 s on commit 71ed044 and in 430 s on 0a40bb3, each beside a release
run on the same machine.
