Floorplan note: base and reduced outlines, 125 MHz grade
========================================================

The block ships in two outlines from one frozen netlist. The reduced outline
gives a strip along the east edge to the MAC's burst assembler of the next
stepping. Both have the same die height, the same west, north and south pins
at the same coordinates, and the same east pins in the same order and spacing.

Outlines
--------

Since release 1.4 both outlines are laid out from one netlist with clock
gates. In releases 1.4 and 1.5 the strip was 914 sites (438.72 um) wide,
sized from a trial of the reduced outline's own final layout (r27b:
4,280,406 um2 of standard cells, spares and macros) so that it fills about
55.25% of the narrower core (specification, Floorplan). Release 1.6 sized it
again by the same rule from a trial of its own netlist, whose final layout
left 4,302,170 um2: the strip is 879 sites (421.92 um). Release 1.1's strip
was 863 sites (414.24 um), sized from r18 without spares or hold buffers.

.. list-table::
   :header-rows: 1

   * - Outline
     - Core (um)
     - Die (um)
     - Die area (um2)
     - Utilization, 1.5 (r30, r30r)
     - Utilization, 1.6 (r32, r32r)
   * - Base
     - 3,744.48 x 2,343.60
     - 3,784.80 x 2,386.44
     - 9,032,198
     - 49.09%
     - 48.94%
   * - Reduced
     - 3,322.56 x 2,343.60 (3,305.76 in 1.4 and 1.5, 3,330.24 in 1.1)
     - 3,362.88 x 2,386.44 (3,346.08 in 1.4 and 1.5, 3,370.56 in 1.1)
     - 8,025,311 (7,985,219 in 1.4 and 1.5, 8,043,639 in 1.1)
     - 55.45%
     - 55.04%

Both outlines take their pins from the pin-order file
(``flow/pin_order.tsv``), written from release 1.1's base layout, which
lists every signal pin's edge, place along the edge, layer, centre and
shape; the reduced outline moves the east ones with the edge, and takes the
base outline's scan order. ``flow/compare_outlines.py`` compares the routed
DEFs: against release 1.1's base DEF the base outline of 1.4 has 0 of 208
pins moved (``--same-die``), and against the base of 1.6 the reduced outline
of 1.6 has the 187 west, north and south pins in place and each of the 21
east pins moved west by 421.92 um. Sign-off's frozen check holds the reduced
layout's ports, logic and pin order to the base layout's; sizes, buffers and
placement differ. Both carry the same 171 spare groups: the grid's 107, each
outline on its own pitch (200 um and 187.1 um), and 64 groups for reach that
each outline places with its own search (specification, Spare cells).

Macro moves
-----------

The frame-buffer bank and its channels keep their place. Three macros move
west; each keeps its orientation.

.. list-table::
   :header-rows: 1

   * - Macro
     - Base (um)
     - Reduced, 1.6 (um)
     - Move (1.4 and 1.5's move, 1.1's move)
   * - ``u_cwbuf``, south-east corner
     - 3,068.24, 32.68
     - 2,646.32, 32.68
     - 421.92 um west, with the east edge (438.72 um, 414.24 um)
   * - ``u_context``, north edge
     - 2,624.10, 2,291.92
     - 2,538.66, 2,291.92
     - 85.44 um west (102.24 um, 77.76 um)
   * - ``u_profile``, north edge
     - 1,819.62, 2,164.94
     - 1,733.70, 2,164.94
     - 85.92 um west (102.72 um, 78.24 um)

The context store no longer fits east of the profile table in the reduced
core, so both move west as far as it needs. A first trial of release 1.1
put the context store under the profile table instead, where it faced the
table's pins and left its read data at up to 183 fF against a limit of 64.

Clock tree at the bank's centre
-------------------------------

The clock tree's trunk gathers at the centre of the registers, which lies in
the 20 um gaps between the west and east channel regions, walled in by the
regions and the macros. Since release 1.4 the 106 MHz flows keep the eight
gaps free of cells from placement to the tree step, return a register that
the tree builder pushes more than 100 um out of a gap to its placed site as
a member of the nearest region, and set the buffers of the tree's delay
chains beside the chain's foot, so that no branch hops between the gap and
the west band (trials r27c to r27h in ``runs/power_106.rst``).

Timing and IR drop
------------------

Sign-off figures of the release run of release 1.6 (commit c34c079, r32
and r32r), at slow for setup and at fast and slow for hold, with 5% OCV,
and those of release 1.5 (commit 67aed76, r30 and r30r):

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (r32)
     - Reduced (r32r)
     - Base (r30)
     - Reduced (r30r)
   * - Setup slack
     - +1.356 ns
     - +1.216 ns
     - +0.845 ns
     - +1.231 ns
   * - Hold slack, fast and slow, both modes
     - +0.125 and +0.330 ns
     - +0.125 and +0.378 ns
     - +0.118 and +0.338 ns
     - +0.122 and +0.369 ns
   * - Clock pin slew at typical, every pin (``make measure``)
     - 80.8 ps
     - 94.0 ps
     - 108.2 ps
     - 81.0 ps
   * - Register skew at slow (``make measure``)
     - 0.533 ns
     - 0.341 ns
     - 0.715 ns
     - 0.676 ns
   * - Skew of the port registers
     - 0.114 ns
     - 0.112 ns
     - 0.155 ns
     - 0.210 ns
   * - First global route over the adjusted capacity
     - 1 gcell edge, 1 track, in the north channel
     - 15 gcell edges, 17 tracks, 4 in the middle and 10 in the north channel
     - 12 gcell edges, 13 tracks, 8 in the north channel
     - 5 gcell edges, 5 tracks, 3 in the north channel
   * - Static IR drop, VDD and VSS
     - 0.3540% and 0.3103% at 41.1 mW
     - 0.3791% and 0.2654% at 39.7 mW
     - 0.3451% and 0.3234% at 41.2 mW
     - 0.3292% and 0.2603% at 40.1 mW

No gcell edge of either first global route exceeds its real capacity, and
both route with no violation; sign-off's drc and lvs pass on both. Both grids
are fed at both ends of every TopMetal1 strap; the reduced one has 88 feeds
on each rail against 98 and 100, over a core 11% smaller. Every drop stays
under 0.38%, against the block's share of 1% (scdma_fec integration,
section IR-drop budget).

125 MHz grade
-------------

The grade keeps the base outline's floorplan: the same die and core, every
macro at its base place and orientation, every pin at its base coordinates
(``flow/compare_outlines.py --same-die`` against the base layout: 0 of 208
pins moved) and the 107 spare groups on the same 200 um grid, at the same
places. No path called for a macro move. The one change to the floorplan is a
placement region of 30 um by 600 um against the west edge over the west
pins' span, which holds the 32 west input registers and the ``sym_ready``
flip-flop (in r30j at x 20 to 33 um and y 1,096 to 1,248 um, 29 to 105 um
from their pins). Scan runs in eight chains of 1,397 and 1,396 flip-flops
(r32g), stitched for the grade's own netlist.

Since release 1.3 the grade also places its clock gates and spare groups of
its own (run r32g):

* Clock gates. The 863 ``sg13g2_slgcp_1`` gates (849 of synthesis, 14 of
  the rtl) stand beside their registers, where the placer pulls them: a
  gate's distance to the centre of the registers that it clocks averages
  17.2 um, and the worst is 512.3 um, ``clockgate$_363``, whose eight
  registers (``u_pool.held`` bits 16 to 23) lie in two groups far apart and
  hang on a small tree of its own (``make measure-125``). No gate stands in
  a channel region, and no register there loads through a gate. No gate
  of synthesis stands behind a gate of the rtl.
* Spare groups. The grid's 107 groups stay at their places, and 61 more
  stand where the grid reached no cell or free row area within 200 um: 13
  in the west band, 20 inside the channels' strips as members of their
  regions (five in the south channel's west half, four in its east half,
  five and three in the middle channel's, one and two in the north
  channel's), and 28 beside the macros and along the core's edges. In r32g
  all but one of the 81,206 standard cells lie within 200 um of a group;
  the inverter ``_057077_`` in the west band lies 206.6 um from
  ``spare_152`` (``flow/spare_fix_cost.py --reach 200``).

Sign-off figures of the grade's release runs r30j (release 1.5, commit
43e2797) and r32g (release 1.6, commit c34c079), at slow for setup and at
fast and slow for hold, with 5% OCV. The base outline's are in the table
under Timing and IR drop.

.. list-table::
   :header-rows: 1

   * - Figure
     - Grade at 125 MHz (r30j)
     - Grade at 125 MHz (r32g)
   * - Setup slack
     - +0.740 ns
     - +0.659 ns
   * - Hold slack, fast and slow, both modes
     - +0.114 and +0.305 ns
     - +0.110 and +0.341 ns
   * - Clock pin slew at typical, registers
     - 68.9 ps
     - 63.4 ps
   * - Clock pin slew at typical, every pin (``make measure-125``)
     - 98.7 ps
     - 102.9 ps
   * - Register skew at slow (``make measure-125``)
     - 0.610 ns
     - 0.960 ns
   * - Skew of the port registers
     - 0.352 ns
     - 0.108 ns
   * - First global route over the adjusted capacity
     - none
     - 31 gcell edges, 33 tracks, 30 in the middle channel
   * - Static IR drop, VDD and VSS
     - 0.426% and 0.389% at 48.5 mW
     - 0.408% and 0.363% at 47.5 mW
   * - Utilization with the spares
     - 50.65%
     - 50.62%

The grade routes with no violation, and sign-off's drc and lvs pass on it
(r32g). Its repair keeps a quarter of the 0.64 ns transition limit in hand,
since sign-off's wires at slow are 12% heavier than the flow's extraction,
and the ECO repairs slew once more after its legalization, which can carry
a new buffer far from the place that repair chose. The worst transition at
slow is 0.506 ns at sign-off (r32g).

Each SRAM's clock leads the registers' mean arrival, and its worst read and
write paths at slow, by ``make measure-125`` in r32g (the flow's extraction;
r30j's figures are in release 1.5's copy of this note):

.. list-table::
   :header-rows: 1

   * - SRAM
     - Lead at slow (ns)
     - Lead at fast (ns)
     - Read paths (ns)
     - Write paths (ns)
   * - ``u_fb0``
     - 1.598
     - 0.653
     - +1.006
     - +4.717
   * - ``u_fb1``
     - 1.646
     - 0.699
     - +1.031
     - +4.741
   * - ``u_fb2``
     - 1.586
     - 0.645
     - +1.033
     - +4.945
   * - ``u_fb3``
     - 1.646
     - 0.704
     - +1.054
     - +4.953
   * - ``u_fb4``
     - 1.563
     - 0.627
     - +1.065
     - +4.340
   * - ``u_fb5``
     - 1.637
     - 0.692
     - +1.060
     - +4.728
   * - ``u_fb6``
     - 1.336
     - 0.433
     - +0.798
     - +4.385
   * - ``u_fb7``
     - 1.377
     - 0.465
     - +0.764
     - +2.869
   * - ``u_fb8``
     - 1.474
     - 0.541
     - +0.834
     - +4.721
   * - ``u_fb9``
     - 1.564
     - 0.616
     - +0.995
     - +4.620
   * - ``u_profile``
     - 1.528
     - 0.585
     - +1.497
     - +4.419
   * - ``u_context``
     - 1.489
     - 0.553
     - +2.763
     - +2.200
   * - ``u_cwbuf (A_CLK and B_CLK)``
     - 1.498 and 1.497
     - 0.559
     - +1.374
     - +1.893

The frame buffers' reads are the tightest of the SRAM paths, since the
1024x64 gives its data about 7.3 ns after its clock at slow. In r32g the
tightest is ``u_fb7`` at +0.764 ns in the flow's extraction. The grade's
worst path at sign-off is the descriptor queue's read pointer into
``u_seq.desc_ready`` at +0.659 ns (in r30j ``u_fb6``'s data into
``u_pool.buffer[6].capture[53]`` at +0.740 ns). Both drops stay under
0.41%, against the block's share of 1% (scdma_fec integration,
section IR-drop budget).
