Release runs of 1.0: both outlines from a clean clone
=====================================================

A release run builds both outlines from one commit in a fresh clone with an
empty ``build/`` folder, and signs each off completely:

::

    make -k signoff SIGNOFF_FLAGS=--record
    make -k signoff-reduced SIGNOFF_FLAGS=--record

The two commands ran one after the other (15 cores, 47 GB of memory and a
32 GB swap file, which was not used). ``diag/watch_run.py`` sampled the
memory of each command's process tree once a minute; the peak is that of the
whole tree, sign-off's checks side by side included. Each ``make`` call
synthesizes, lays out and streams its outline first (``signoff-reduced``
needs the base layout, which the first call built), then runs the complete
sign-off and the project's own checks.

Two release runs were made. The first, of 937e9a8, passed the base outline
and failed the reduced outline's drc on one net; the ECO was mended at its
cause (below), and the second, of 1296112, is the release run of 1.0.

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - Wall time
     - Of which sign-off
     - Peak memory
     - Verdict
   * - first, 937e9a8
     - ``make signoff``
     - 3,362 s (56 min)
     - about 2,930 s
     - 21.0 GB
     - SIGNOFF PASS, 29 passed, 5 not applicable
   * - first, 937e9a8
     - ``make signoff-reduced``
     - 2,795 s (47 min)
     - about 2,350 s
     - 21.0 GB
     - SIGNOFF FAIL, 29 passed, drc failed (rule M1.e, 2 markers)
   * - second, 1296112
     - ``make signoff``
     - 2,821 s (47 min)
     - about 2,440 s
     - 20.7 GB
     - SIGNOFF PASS, 29 passed, 5 not applicable
   * - second, 1296112
     - ``make signoff-reduced``
     - 3,002 s (50 min)
     - about 2,640 s
     - 20.7 GB
     - SIGNOFF PASS, 30 passed, 4 not applicable

In the first run the base layout was r19 byte for byte (its GDS has r19's
MD5 sum, 0a9f27def41b5050ba5ca1adb1d87c01, and its DEF is r18's), and the
reduced layout gave r18r's figures. The synthesized netlist has 65,105 cells
(sign-off's count; the synthesis log counts 65,118) and is the
same in both runs.

First run, base outline
-----------------------

Every check passed on the base outline of 937e9a8, with the figures of r18's
sign-off in parts (setup +0.947 ns, hold +0.072 ns, clock pin slew 147.1 ps,
66.0 mW, IR drop 0.5125% and 0.4948%); its last lines::

    PASS  rtl          7 of 7 items passed, 1960 s
    PASS  lvs          13 of 13 items passed, 2808 s
    PASS  drc          3 of 3 items passed, 2920 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS scdma_fec: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The reduced outline's drc miss
------------------------------

::

    FAIL  drc          3 of 4 items passed, 2340 s
            fail rule/M1.e: 2 of '5.16. M1.e Min. space of Metal1 lines if, at least one line is wider than 0.15 µm and the parallel run is more than 1.0 µm is 0.22 um' at (1769.99, 2164.85) in scdma_fec, (1824.42, 2164.85) in scdma_fec

Both markers are edge pairs between one router wire and the bottom edge of
``u_profile`` at y = 2,164.94 um: net13496 ran on Metal1 from x = 1,727.92
to 1,875.44 um on the last track under the macro, its top edge at
2,164.76 um, 0.18 um from the SRAM's own Metal1 along its edge, which is
2.07 um wide. The SRAM's abstract blocks Metal1 over the whole macro, and
the router holds wires to an obstruction at Metal1's minimum spacing of
0.18 um, the technology LEF's rule for obstructions. The kit's rule asks
0.22 um beside a line wider than 0.15 um. Every other signal net kept at
least 0.22 um from each macro on Metal1 in both outlines: the base outline
passed the same deck, and a scan of both routed databases found this net
alone.

Fix (1296112): the ECO finds every signal net with a Metal1 wire or via
shape nearer than 0.22 um to a macro's outline (``flow/macro_metal1.tcl``),
routes it again beside strips of Metal1 blockage 0.1 um wide along each
macro's four edges, so that the router's 0.18 um to the strip keeps 0.28 um
to the macro, takes the strips out before it writes the final DEF, and
fails if such a net is left. On the reduced outline it routed net13496
again (87 nets routed again in all, against 86 before); on the base it found
none, but its own repaired nets were routed beside the strips too, so the
base layout changed in a few ECO wires and was signed off again. ``make
macro-metal1`` runs the same check on a routed database alone; on the first
run's reduced database it fails and names net13496 (``runs/checks.rst``).

Second run
----------

Both outlines passed every check. The base outline's figures are those of
the first run to the digits shown (setup +0.947 ns, hold +0.07231 ns, clock
pin slew 147.1 ps, IR drop 0.5125% and 0.4948%); power rose from 66.009 to
66.010 mW and the wire length by 20 um with the ECO wires that were routed
beside the strips. The reduced outline's figures are r18r's but for the
routed net13496 (power 66.213 to 66.214 mW).

Base outline, 1296112::

    PASS  slack        30 of 30 items passed, 395 s
    PASS  clocks       16 of 16 items passed, 608 s
    PASS  power        4 of 4 items passed, 800 s
    PASS  ir           2 of 2 items passed, 1361 s
    PASS  routing      6 of 6 items passed, 1590 s
    PASS  rtl          7 of 7 items passed, 1652 s
            note: not a full proof: 1 of 36442 compare points rest on 20000 random cycles (u_seq.s_lk[7])
    PASS  lvs          13 of 13 items passed, 2398 s
    PASS  drc          3 of 3 items passed, 2430 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_1024x64_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_1P_64x64_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
            note: density was not checked
    SIGNOFF PASS scdma_fec: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Reduced outline, 1296112::

    PASS  slack        30 of 30 items passed, 387 s
    PASS  clocks       16 of 16 items passed, 660 s
    PASS  frozen       3 of 3 items passed, 770 s
    PASS  power        4 of 4 items passed, 863 s
    PASS  ir           2 of 2 items passed, 1317 s
    PASS  routing      6 of 6 items passed, 1657 s
    PASS  rtl          7 of 7 items passed, 1893 s
    PASS  lvs          13 of 13 items passed, 2671 s
    PASS  drc          3 of 3 items passed, 2735 s
    SIGNOFF PASS scdma_fec_reduced: 30 passed; not applicable: rebuilt, levels, faults, record

The other checks of both runs passed as in the first run: lock, design,
size, bench, structure, placement, antenna, grid, parasitics, electrical,
crossings, corners, equiv, mutants, macros, coverage, gatesim, constrained,
exceptions, sdc and goals. Not applicable: frozen in the base configuration,
which freezes nothing; rebuilt, with no rebuilt view listed; levels, with no
hardened block among the macros; faults, with no fault model listed; and
record, which wrote 16 and 15 figures to ``runs/signoff.csv`` and compares
none. drc took the kit's SRAMs as black boxes and ran without the kit's
extra rules and without density on both outlines.

The project's own checks that the two ``make`` calls run after sign-off
passed on both outlines: ``make measure`` (base 48.95% and 1.598 to 1,
reduced 55.06% and 1.421 to 1), ``make scan-sim`` (eight chains, 1,361 and
seven of 1,360 flops, 1,378 bits compared on each), ``make xcheck`` and
``make xcheck-netlist`` (414 core and 194 APB samples, no unknown control
output), ``make congestion`` (base 9 gcell edges over the adjusted capacity
by 10 tracks, 0, 0 and 3 in the south, middle and north channels; reduced
395 edges by 660 tracks, 11, 139 and 8) and ``flow/compare_outlines.py``
(187 west, north and south pins in place, 21 east pins moved by the
strip). The ECO's own check (``flow/macro_metal1.tcl``) passed in both
layouts. ``runs/signoff.csv`` and the two layout pictures are those of this
run.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Before: r18 and r18r, sign-off in parts (layouts of 035991d)
     - After: release run of 1296112, base and reduced
   * - Complete sign-off
     - never ended; stopped by the out-of-memory killer at 45 GB
     - SIGNOFF PASS on both, 47 and 50 min with the flow, peak 20.7 GB
   * - drc
     - did not end on either (``tool:`` rows, stand-in ``make kit-drc``);
       r18r carried the M1.e fault unseen
     - PASS on both, 0 violations, 590 rules, 2,430 and 2,735 s
   * - lvs
     - did not end (``tool:`` rows, stand-in ``make gds-vs-def``)
     - PASS on both: 414,013 and 346,561 instances, 78,699 and 78,775 nets,
       210 ports; 2,398 and 2,671 s
   * - setup, slow; hold, fast
     - +0.947 and +1.241 ns; +0.072 and +0.113 ns
     - +0.947 and +1.241 ns; +0.072 and +0.113 ns
   * - clock pin slew, typical; port register skew, slow
     - 147 and 125 ps; 0.090 and 0.138 ns
     - 147.1 and 124.8 ps; 0.090 and 0.138 ns
   * - power; IR drop on VDD and VSS
     - 66.0 and 66.2 mW; 0.513% and 0.495%, 0.503% and 0.498%
     - 66.0 and 66.2 mW; 0.5125% and 0.4948%, 0.5028% and 0.4978%
   * - router violations; signal nets open
     - 0; 0
     - 0; 0 of 78,697 and 0 of 78,773
   * - ``signoff/pending``
     - drc and lvs rows of both outlines
     - empty

Release bars
------------

Sign-off's ``--release`` run applies the release bars: nothing may be open,
and record compares the figures with ``runs/signoff.csv``. It was run on
each outline of the second run's build, one after the other, each with its
own ``--out``:

::

    signoff run signoff/scdma_fec.toml -D synth=build/synth -D layout=build/layout --release --out build/signoff/release_base
    signoff run signoff/scdma_fec_reduced.toml -D synth=build/synth -D layout=build/layout_reduced --release --out build/signoff/release_reduced

.. list-table::
   :header-rows: 1

   * - Outline
     - Wall time
     - Peak memory
     - Verdict
   * - Base
     - 2,882 s
     - 20.6 GB
     - SIGNOFF PASS (release), 30 passed, record 18 of 18
   * - Reduced
     - 2,762 s
     - 21.4 GB
     - SIGNOFF PASS (release), 31 passed, record 17 of 17

The base run's last lines::

    PASS  lvs          13 of 13 items passed, 2782 s
    PASS  drc          3 of 3 items passed, 2857 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        8 of 8 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS scdma_fec: 30 passed; not applicable: frozen, rebuilt, levels, faults

The reduced run's last line::

    SIGNOFF PASS scdma_fec_reduced: 31 passed; not applicable: rebuilt, levels, faults

Hand-off
--------

After the second run, ``make handoff`` in the same clone (110 s, the
layouts being built) wrote both outlines' views, checked the reduced LEF
against its die and pins (``check_views: SIZE 3370.56 x 2386.44 um, strip
414.240 um; 187 west, north and south pins in place, 21 east pins moved by
the strip``, PASS), and copied each outline's routed database (ODB and DEF)
and views into ``build/handoff`` with a manifest of 22 files.
``runs/handoff_manifest.tsv`` held that manifest, generated by
``flow/manifest.py`` from commit 1296112, until release 1.1 replaced it; the
file of 1.0 stands in commit 4f6c794. The files themselves are not
committed.

Margins left for a late change
------------------------------

Two figures of the base outline are close to their limits, and a late ECO
could take them over. Sign-off names the pins.

Clock pin slew at typical, 147.1 ps against 150. The worst pins
(``u_pool.pair0_east[5]``, ``u_pool.buffer[1].capture[8:10]``,
``u_pool.buffer[1].ingress_only.symbol[5,8]``) are the seven loads of one
leaf net, ``clknet_leaf_1059_clk``: an ``sg13g2_buf_4`` at (1,747, 387) um
driving 20 fF of pins through 101 fF of wire (a query of the first run's base layout with sign-off's typical parasitics; the clock tree is the same in the second), because the capture registers
of a frame buffer sit in a strip along the macro's pins and the tree's
clusters of eight span it. The buffer's own output slew is 134 ps. If an ECO
adds a load to such a leaf or lengthens its wire, the first thing to try is
to size the leaf buffer up (``sg13g2_buf_4`` to ``sg13g2_buf_8``) in the ECO
stage, for each leaf net whose pins are over 140 ps at typical, and to time
the clock again. The ECO's electrical repair works on signal nets and
leaves the clock tree's buffers at their size. Only if that is not enough would the tree be built again with
smaller clusters (``::clock_cluster`` in ``flow/settings.tcl``), which
redoes routing.

Hold at fast, +0.072 ns (0.050 ns uncertainty included). The worst path is a
scan hop, ``u_pool.pair1_west[63]`` Q to ``u_pool.pair1_west[60]`` SCD,
with no logic between; it is timed in ``func`` too because the hold check
of the scan data pin does not depend on ``scan_en``. Its capture clock
arrives 0.20 ns after its launch clock, through two leaf clusters. The ECO
repairs hold with a margin of 0.05 ns at the flow's own extraction
(``::eco_hold_margin``). If hold fails after an ECO, the first thing to try
is to run the ECO's hold repair again with the 0.10 ns margin that the tree
stage uses (``::hold_margin``), which puts delay cells on the scan hops
under it; setup has 0.947 ns at slow in ``func`` and at least 6.0 ns in
``shift``. Reordering the chain within its strip would come next; it changes
the scan order that the reduced outline reads, so the reduced outline would
be laid out again.
