Release 1.4: clock gating and spare reach in both 106 MHz outlines
==================================================================

Release 1.4 rebuilds the base and reduced outlines at 106 MHz from one new
netlist with clock gates, adds spare groups for reach to both, takes two of
the grade's flow corrections, sizes the reduced outline's strip again and
signs both off as a pair. Its bars were sign-off's workload power at typical
of at most 47.4 mW on the base outline and 46.4 mW on the reduced (30% below
release 1.1's 67.7 and 66.3 mW), SIGNOFF PASS and ``--release`` on both, and
every margin of 1.1: setup of at least +0.80 ns at slow, hold of at least
+0.10 ns at fast and at slow in both modes, a clock pin slew of at most
135 ps at typical over every clock pin, port register skew within 0.5 ns,
IR drop within 2% per rail, Liberty's limits, eight chains within 10%, the
reduced outline's frozen check, frame drain and Reed-Solomon latency as in
1.1; register skew at slow within 0.1 ns of 1.1's or its cause stated; the
base die and pins as at RTL freeze; and the grade's routed DEF equal to
release 1.3's. The trials that led to it are in ``power_106.rst``.

Release runs
------------

The runs started from a clean clone with an empty ``build/`` beside the
specification's locked limits, on 15 cores and 47 GB, four threads a stage,
one sign-off at a time. The clone was of 4508dd7. The base outline's
``make signoff SIGNOFF_FLAGS=--record`` ended in SIGNOFF PASS and then
stopped in its last step, ``make spare-reach``, whose path mode crashed on a
name that the reach check had reused; 6e07d6d fixes the script, the clone
was brought to it, and ``make signoff`` ran that step and nothing else again
(no input of the layouts or of sign-off changed). The runs are r28 (base)
and r28r (reduced).

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Peak memory
     - Result
   * - ``make signoff SIGNOFF_FLAGS=--record``
     - 2,980 s, then 75 s for its last step
     - 9.8 GB
     - SIGNOFF PASS, 29 passed, 5 not applicable (frozen, rebuilt,
       levels, faults, record); measure, scan-sim, xcheck, xcheck-netlist,
       picture, congestion, gate-enables, power-breakdown, gating-report and
       spare-reach passed
   * - ``make signoff-reduced SIGNOFF_FLAGS=--record``
     - 2,805 s
     - 10.8 GB
     - SIGNOFF PASS, 30 passed (frozen among them), 4 not applicable (rebuilt, levels, faults, record); compare_outlines, measure, picture, congestion, scan-sim, xcheck-netlist, gate-enables, power-breakdown, gating-report and spare-reach passed
   * - ``signoff run signoff/scdma_fec.toml --release``
     - 2,414 s
     - 9.5 GB
     - SIGNOFF PASS, 30 passed (lock 3 of 3, record 18 of 18), 4 not applicable
   * - ``signoff run signoff/scdma_fec_reduced.toml -D layout=build/layout_reduced --release``
     - 2,233 s
     - 10.7 GB
     - SIGNOFF PASS, 31 passed (lock 2 of 2, frozen, record 17 of 17), 3 not applicable
   * - ``make handoff``
     - 422 s
     -
     - 36 files in the manifest; ``check_views`` passed on the reduced outline and the grade

The base record run's last lines::

    PASS  drc          3 of 3 items passed, 2501 s
    PASS  lvs          13 of 13 items passed, 2594 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS scdma_fec: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The reduced record run's last lines::

    PASS  frozen       3 of 3 items passed, 808 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS scdma_fec_reduced: 30 passed; not applicable: rebuilt, levels, faults, record

The clone's routed DEFs equal those of the worktree's trial r27h byte for
byte (base SHA-256 8b21f4ea...), so the trial's figures from ``make
measure`` are the release's. The same clone rebuilt the grade for the
hand-off; its routed DEF has release 1.3's SHA-256 sum::

    8b21f4ea8e9259b895976a1e38fb2b736bd49674d9012662d1ded1dd093c1a67  build/layout/6_final.def
    01ebde5c7ad54d2daccb6d8c1bb9520c1c10f221d57714b6ac966730a7706338  build/layout_reduced/6_final.def
    7c59ca8e3af5287a644c7a6d10851cf828f9e45202f0e7c09476bf1610c92113  build/layout_125/6_final.def

Releases 1.1 and 1.3 from their own commits: clones checked out at 1370170
and 0a40bb3 rebuilt release 1.1's base and reduced DEFs (a5cd6481...,
c1151ed5...) and release 1.3's grade DEF (7c59ca8e...) byte for byte. The
1.1 layouts so rebuilt gave the "before" power figures below, from
sign-off's power group alone (``--only power``, 67.707 and 66.254 mW, as
released).

Before and after
----------------

Release 1.1 (r22, r22r) against release 1.4 (r28, r28r). Timing, power,
port register skew, register pin slew and IR drop are sign-off's; the split
of power into registers, tree buffers, gates and spares is
``flow/power_breakdown.py`` on sign-off's per-instance table; insertion,
register skew, gated and ungated arrivals, slew over every clock pin, cells
placed and utilization are ``make measure``'s; spare reach is
``flow/spare_fix_cost.py --reach 200``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, 1.1
     - Base, 1.4
     - Reduced, 1.1
     - Reduced, 1.4
   * - Power on the workload at typical
     - 67.707 mW
     - 40.274 mW (40.5% less)
     - 66.254 mW
     - 39.430 mW (40.5% less)
   * - Sign-off's sequential, clock, combinational, macro and leakage power
     - 41.949, 19.235, 3.089, 3.434, 0.025 mW
     - 18.303, 15.612, 2.925, 3.434, 0.025 mW
     - 41.892, 17.858, 3.070, 3.434, 0.025 mW
     - 18.275, 14.911, 2.810, 3.434, 0.025 mW
   * - Registers, clock tree buffers, clock gates (the split)
     - 41.957, 19.187, 0.039 mW
     - 18.312, 13.993, 1.611 mW
     - 41.898, 17.813, 0.040 mW
     - 18.275, 13.317, 1.594 mW
   * - Spares (flip-flops and their share of the tree)
     - 0.681 mW (107 groups)
     - 1.471 mW (171 groups)
     - 0.493 mW
     - 1.182 mW
   * - Clock gates and the registers behind them
     - the rtl's 14, 1,288 registers
     - 897 (883 of synthesis), 7,646 registers
     - the rtl's 14, 1,288 registers
     - 897, 7,646 registers
   * - Cells synthesized (sign-off's count), size check
     - 65,105, not in its run record
     - 51,312, 48,376
     - the same netlist
     - the same netlist
   * - Standard cells placed, spares apart
     - 78,705
     - 66,434
     - 77,479
     - 66,101
   * - Setup slack at slow
     - +1.254 ns
     - +1.487 ns (``desc_valid`` into ``u_seq.desc_ready``)
     - +1.122 ns
     - +1.676 ns (``sym_code[0]`` into ``u_ingress.in_code[0]``)
   * - Hold slack at fast, ``func`` and ``shift``
     - +0.120 and +0.120 ns
     - +0.122 and +0.122 ns
     - +0.127 and +0.127 ns
     - +0.126 and +0.126 ns
   * - Hold slack at slow, ``func`` and ``shift``
     - +0.385 and +0.385 ns
     - +0.255 and +0.255 ns
     - +0.412 and +0.412 ns
     - +0.287 and +0.287 ns
   * - Clock pin slew at typical, every pin (``make measure``), registers
       (sign-off)
     - 65.3 ps at ``u_fb6.u_sram/A_CLK``, 54.2 ps
     - 89.8 ps at ``clockgate$_131/CLK``, 65.4 ps
     - 84.1 ps, 85.2 ps
     - 95.2 ps at ``clockgate$_406/CLK``, 75.3 ps
   * - ``clk`` insertion at slow, register skew
     - 2.788 to 3.280 ns, 0.492 ns
     - 2.623 to 3.137 ns, 0.513 ns
     - 2.778 to 3.302 ns, 0.524 ns
     - 2.878 to 3.369 ns, 0.490 ns
   * - ``clk`` insertion at fast, register skew
     - 1.133 to 1.336 ns, 0.203 ns
     - 1.143 to 1.421 ns, 0.278 ns
     - 1.143 to 1.405 ns, 0.262 ns
     - 1.323 to 1.552 ns, 0.229 ns
   * - Gated registers' mean on the ungated, slow and fast
     - not measured
     - -0.054 and -0.022 ns
     - not measured
     - +0.017 and -0.003 ns
   * - Port register skew, ``clk`` at slow
     - 0.101 ns
     - 0.204 ns
     - 0.172 ns
     - 0.196 ns
   * - IR drop, VDD and VSS
     - 0.5195% and 0.505%
     - 0.3009% and 0.2456%
     - 0.4937% and 0.4873%
     - 0.3256% and 0.2688%
   * - Utilization with the spares
     - 49.24%
     - 48.74%
     - 55.23%
     - 55.14%
   * - Strip and die
     - the base die, 3,784.80 x 2,386.44 um
     - the same
     - 863 sites (414.24 um), 3,370.56 x 2,386.44 um
     - 914 sites (438.72 um), 3,346.08 x 2,386.44 um
   * - Standard cells farther than 200 um from a spare group
     - 9,642 of 78,704, the farthest 1,865 um
     - 0 of 66,434, the farthest 198.3 um
     - not counted
     - 0 of 66,101, the farthest 194.6 um

1.1's split and spares come from the rebuilt 1.1 layouts' power run, the
others of 1.1 from its run record. Register skew stays within 0.1 ns of
1.1's on both outlines. The base outline's port register skew doubled, to
0.204 ns (``u_out.ev_codeword`` at 2.623 ns against a mean of 2.827 ns),
still under half of the specification's 0.5 ns.

Power by unit, each unit with its registers, gates, share of the clock tree
and its logic (mW):

.. list-table::
   :header-rows: 1

   * - Unit
     - Base, 1.1
     - Base, 1.4
     - Reduced, 1.1
     - Reduced, 1.4
   * - ``u_pool``
     - 18.27
     - 13.27
     - 17.91
     - 13.52
   * - ``u_rs``
     - 12.24
     - 4.91
     - 12.05
     - 4.64
   * - ``u_seq``
     - 10.27
     - 3.16
     - 9.87
     - 3.04
   * - ``u_viterbi``
     - 8.06
     - 5.43
     - 7.89
     - 5.46
   * - ``u_ingress``
     - 5.78
     - 4.94
     - 5.73
     - 4.53
   * - ``u_reader``
     - 4.15
     - 1.20
     - 4.20
     - 1.17
   * - ``u_csr``
     - 1.89
     - 0.50
     - 1.87
     - 0.58
   * - ``u_descr``
     - 0.85
     - 0.34
     - 0.83
     - 0.34
   * - spares
     - 0.68
     - 1.47
     - 0.49
     - 1.18
   * - ``u_context``
     - 0.37
     - 0.35
     - 0.37
     - 0.35
   * - ``u_bridge``
     - 0.37
     - 0.12
     - 0.38
     - 0.13
   * - ``u_apb``
     - 0.36
     - 0.40
     - 0.36
     - 0.42
   * - ``u_out``
     - 0.33
     - 0.11
     - 0.25
     - 0.11
   * - ``u_cwbuf``
     - 0.33
     - 0.32
     - 0.32
     - 0.31
   * - ``u_fb0`` to ``u_fb9`` (frame buffers)
     - 3.71
     - 3.72
     - 3.68
     - 3.63
   * - ``u_profile``, resets, scan, no unit
     - 0.04
     - 0.03
     - 0.04
     - 0.03
   * - Total
     - 67.71
     - 40.27
     - 66.25
     - 39.43

Clock tree
----------

The base outline's tree by level from the clock port (r28,
``flow/power_breakdown.py``): levels 1 to 7 hold 129 buffers of the trunk (2.69 mW in all) and 15 gates, level 8 172 buffers and 54 gates (2.53 and 0.12 mW), level 9 214 buffers and 808 gates (1.70 and 1.41 mW), level 10 1,573 buffers and 20 gates (5.10 mW), levels 11 and 12 192 buffers (1.97 mW). Level 10 holds 1,573 buffers,
most of them the leaves, and draws 5.10 of the tree's 13.99 mW. The
reduced outline's: levels 1 to 10 hold 113 buffers of the trunk (2.32 mW in all), level 11 57 buffers and 13 gates, level 12 148 and 82, level 13 245 buffers and 797 gates (1.39 and 1.44 mW), level 14 1,514 buffers (4.73 mW), most of them the leaves, and levels 15 and 16 159 buffers (2.31 mW), 13.32 mW in the tree and 1.59 mW in the gates.

Each SRAM's clock leads the registers' mean arrival by 1.327 to 1.734 ns at
slow and 0.399 to 0.785 ns at fast in the base outline, and by 1.690 to
1.967 ns and 0.639 to 0.900 ns in the reduced (``make measure``). The gates'
clock pins lead their registers' mean by 0.179 to 0.801 ns at slow (base)
and 0.197 to 0.867 ns (reduced), and every enable meets its gate's setup
with +2.048 and +2.175 ns at slow. Each gate stands 15.4 um (base) and
16.1 um (reduced) from its registers' centre on average; the worst,
``clockgate$_115``, 160.5 and 226.9 um, clocks eight registers in two groups
far apart.

Worst setup paths and their clocks
----------------------------------

The five worst setup paths at slow by ``make measure`` (the flow's
extraction), with the clock's arrival at the launching and capturing
registers:

Base (r28): +1.759 ns ``u_viterbi.in_const[0]`` (2.814 ns) into
``u_viterbi.ax_up[2]`` (2.608 ns); +1.858 ns ``u_rs.u_solver.phase[0]``
(2.777 ns) into ``u_rs.u_solver.acc[2]`` (2.418 ns); +1.876 ns
``u_viterbi.in_const[1]`` into ``u_viterbi.ax_up[3]``; +1.882 ns
``u_viterbi.br_first`` (2.881 ns) into ``u_viterbi.surv_store[10].word[28]``
(2.588 ns); +1.885 ns ``u_seq.dq_rd_ptr[0]`` (2.835 ns) into
``u_seq.desc_ready`` (2.535 ns).

Reduced (r28r): +1.883 ns ``u_seq.dq_rd_ptr[0]`` (2.947 ns) into
``u_seq.desc_ready`` (2.672 ns); +1.899 ns into ``u_seq.dq_count[4]``;
+1.910 ns ``u_viterbi.in_const[0]`` (3.170 ns) into ``u_viterbi.ax_up[2]``
(2.805 ns); +2.013 ns ``u_viterbi.in_const[1]`` into
``u_viterbi.ax_up[3]``; +2.021 ns ``u_viterbi.pm[33]`` (3.122 ns) into
``u_viterbi.surv_store[9].word[9]`` (2.910 ns).

Sign-off's worst setup path at slow is the input ``desc_valid`` into
``u_seq.desc_ready`` on the base outline (+1.487 ns) and the input ``sym_code[0]`` into ``u_ingress.in_code[0]`` on the reduced (+1.676 ns); both are port paths, which the flow's own measure leaves out.

Clock gates and ungated registers
---------------------------------

``make gating-report`` on r28: 883 gates of synthesis (615 of eight bits,
158 of seven, 110 of two to six) and the rtl's 14, 7,646 registers behind
them. Of the 3,235 ungated registers, 2,396 have no enable, 96 are the busy
registers, 88 lie in sets of one bit, none has a late enable, and 655 keep
their multiplexer, 448 of them ``u_ingress.chan[*].pages`` and 81 named by
the crossing exceptions. The gates' duty on the workload has a median of
0.0002; the busiest, ``clockgate$_850``, opens in 0.907 of the clocks with
five bits, whose bound is 0.913. ``flow/check_gate_enables.py``: 897 gates,
each test enable on the scan enable tree, 12 to 14 buffers deep, on both
outlines; ``make scan-sim`` shifted every chain of both through.

The rtl check proved 10,880 of the 10,881 registers' next states on both
outlines and left ``u_seq.s_lk[7]`` to its random runs (``not a full proof:
1 of 36442 compare points rest on 20000 random cycles``, as in 1.1 and in
1.3's grade); the register holds bit 7 of an 8 by 6 bit product.

Setup reserve and spare reach
-----------------------------

Both outlines carry 171 groups, the grid's 107 and 64 for reach. Every
standard cell lies within 200 um of a group: the farthest 198.3 um
(``_044027_``, base) and 194.6 um (reduced). A one-gate fix from 200 um costs
at most 0.685 ns (XOR2), inside the 0.80 ns kept. On the five worst setup
paths of sign-off the farthest cell lies 169.7 um from a group
(``input10878``, base) and a fix there costs 0.278 (inverter) to 0.604 ns
(XOR2); on the reduced outline 161.7 um (``u_ingress.in_i[6]``) and 0.265 to 0.582 ns. The farthest point of cell area, 525.5 um (base) and
526.3 um (reduced) from a group, lies in the strip between the core's south edge and
the bank, inside the macros' halo, where no cell stands.

Hand-off and CI
---------------

``make handoff`` put the routed databases, DEFs and views of the three
layouts in ``build/handoff/base``, ``reduced`` and ``base_125``, 12 files
each: the database and DEF, LEF, SPEF, netlist, GDS, spare list, Liberty at
slow, typical and fast, each written in a session with that one corner
loaded, and SDC for ``func`` and ``shift``. Its manifest is
``runs/handoff_manifest.tsv``; it names the commit as 6e07d6d "dirty"
because the clone then held the record runs' ``runs/signoff.csv`` and
pictures, which no view reads. The grade's 12 files have the same size
and SHA-256 sum as in release 1.3's manifest; the 24 files of the 106 MHz
outlines are new. ``check_views.py``
held the reduced outline's LEF to its die (3,346.08 x 2,386.44 um) and pin
order and the grade's LEF to the base die and pins. ``make pin-order``,
run on the release's base DEF, wrote ``flow/pin_order.tsv`` again
unchanged, since every outline now takes its pins from it.

CI (``.ci/run`` in a fresh clone of 4508dd7 with an empty ``HOME``) passed
8 steps of 8 (``8 passed, 0 failed, 0 skipped``) in 623 s, beside the base
outline's record run on the same machine.
