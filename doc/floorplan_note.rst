Floorplan note: base and reduced outlines, 125 MHz grade
========================================================

The block ships in two outlines from one frozen netlist. The reduced outline
gives a strip along the east edge to the MAC's burst assembler of the next
stepping. Both have the same die height, the same west, north and south pins
at the same coordinates, and the same east pins in the same order and spacing.

Outlines
--------

Since release 1.4 both outlines are laid out from one netlist with clock
gates. The strip is 914 sites (438.72 um) wide, sized from a trial of the
reduced outline's own final layout (r27b: 4,280,406 um2 of standard cells,
spares and macros) so that it fills about 55.25% of the narrower core
(specification, Floorplan). Release 1.1's strip was 863 sites (414.24 um),
sized from r18 without spares or hold buffers.

.. list-table::
   :header-rows: 1

   * - Outline
     - Core (um)
     - Die (um)
     - Die area (um2)
     - Utilization, 1.4 (r28, r28r)
     - Utilization, 1.5 (r30, r30r)
   * - Base
     - 3,744.48 x 2,343.60
     - 3,784.80 x 2,386.44
     - 9,032,198
     - 48.74%
     - 49.09%
   * - Reduced
     - 3,305.76 x 2,343.60 (1.1: 3,330.24)
     - 3,346.08 x 2,386.44 (1.1: 3,370.56)
     - 7,985,219 (1.1: 8,043,639)
     - 55.14%
     - 55.45%

Both outlines take their pins from the pin-order file
(``flow/pin_order.tsv``), written from release 1.1's base layout, which
lists every signal pin's edge, place along the edge, layer, centre and
shape; the reduced outline moves the east ones with the edge, and takes the
base outline's scan order. ``flow/compare_outlines.py`` compares the routed
DEFs: against release 1.1's base DEF the base outline of 1.4 has 0 of 208
pins moved (``--same-die``), and against the base of 1.5 the reduced outline
of 1.5 has the 187 west, north and south pins in place and each of the 21
east pins moved west by 438.72 um. Sign-off's frozen check holds the reduced
layout's ports, logic and pin order to the base layout's; sizes, buffers and
placement differ. Both carry the same 171 spare groups: the grid's 107, each
outline on its own pitch (200 um and 187.8 um), and 64 groups for reach that
each outline places with its own search (specification, Spare cells).

Macro moves
-----------

The frame-buffer bank and its channels keep their place. Three macros move
west; each keeps its orientation.

.. list-table::
   :header-rows: 1

   * - Macro
     - Base (um)
     - Reduced, 1.4 and 1.5 (um)
     - Move (1.1's move)
   * - ``u_cwbuf``, south-east corner
     - 3,068.24, 32.68
     - 2,629.52, 32.68
     - 438.72 um west, with the east edge (414.24 um)
   * - ``u_context``, north edge
     - 2,624.10, 2,291.92
     - 2,521.86, 2,291.92
     - 102.24 um west (77.76 um)
   * - ``u_profile``, north edge
     - 1,819.62, 2,164.94
     - 1,716.90, 2,164.94
     - 102.72 um west (78.24 um)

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

Sign-off figures of the release run of release 1.5 (commit 67aed76, r30
and r30r), at slow for setup and at fast and slow for hold, with 5% OCV,
and those of release 1.4 (commit 6e07d6d, r28 and r28r):

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (r30)
     - Reduced (r30r)
     - Base (r28)
     - Reduced (r28r)
   * - Setup slack
     - +0.845 ns
     - +1.231 ns
     - +1.487 ns
     - +1.676 ns
   * - Hold slack, fast and slow, both modes
     - +0.118 and +0.338 ns
     - +0.122 and +0.369 ns
     - +0.122 and +0.255 ns
     - +0.126 and +0.287 ns
   * - Clock pin slew at typical, every pin (``make measure``)
     - 108.2 ps
     - 81.0 ps
     - 89.8 ps
     - 95.2 ps
   * - Register skew at slow (``make measure``)
     - 0.715 ns
     - 0.676 ns
     - 0.513 ns
     - 0.490 ns
   * - Skew of the port registers
     - 0.155 ns
     - 0.210 ns
     - 0.204 ns
     - 0.196 ns
   * - First global route over the adjusted capacity
     - 12 gcell edges, 13 tracks, 8 in the north channel
     - 5 gcell edges, 5 tracks, 3 in the north channel
     - 6 gcell edges, 6 tracks, none in the channels
     - 2 gcell edges, 2 tracks, none in the channels
   * - Static IR drop, VDD and VSS
     - 0.3451% and 0.3234% at 41.2 mW
     - 0.3292% and 0.2603% at 40.1 mW
     - 0.3009% and 0.2456% at 40.3 mW
     - 0.3256% and 0.2688% at 39.4 mW

No gcell edge of either first global route exceeds its real capacity, and
both route with no violation; sign-off's drc and lvs pass on both. Both grids
are fed at both ends of every TopMetal1 strap; the reduced one has 88 feeds
on each rail against 98 and 100, over a core 12% smaller. Every drop stays
under 0.35%, against the block's share of 1% (scdma_fec integration,
section IR-drop budget).

125 MHz grade
-------------

The grade keeps the base outline's floorplan: the same die and core, every
macro at its base place and orientation, every pin at its base coordinates
(``flow/compare_outlines.py --same-die`` against the base layout: 0 of 208
pins moved) and the 107 spare groups on the same 200 um grid, at the same
places. No path called for a macro move. The one change to the floorplan is a
placement region of 30 um by 600 um against the west edge over the west
pins' span, which holds the 33 west pin registers and the ``sym_ready``
flip-flop (x 20 to 33 um, y 1,119 to 1,274 um, 26 to 92 um from their pins).
Scan runs in eight chains of 1,360 and 1,361 flip-flops, stitched for the
grade's own netlist.

Since release 1.3 the grade also places its clock gates and spare groups of
its own (run r26, whose routed DEF equals trial r25i's):

* Clock gates. The 897 ``sg13g2_slgcp_1`` gates (883 of synthesis, 14 of
  the rtl) stand beside their registers, where the placer pulls them: a
  gate's distance to the centre of the registers that it clocks averages
  16.7 um, and the worst is 377.2 um, ``clockgate$_115``, whose eight
  registers (``u_rs.c_stamp`` bits and ``u_rs.u_chien_forney.cw_shorten``)
  lie in two groups far apart and hang on a small tree of its own
  (``make measure-125``). No gate stands in a channel region, since no
  register there loads through an enable. The rtl's ``u_poly_gate`` clocks
  33 gates of synthesis rather than registers.
* Spare groups. The grid's 107 groups stay at their places, and 61 more
  stand where the grid reached no cell or free row area within 200 um: 12
  in the west band, 22 inside the channels' strips as members of their
  regions (six in the south channel's west half, three in its east half,
  five and four in the middle channel's, one and three in the north
  channel's), and 27 beside the macros and along the core's edges. Every
  one of the 80,423 standard cells lies within 200 um of a group, the
  farthest 199.9 um (``flow/spare_fix_cost.py --reach 200``).

Sign-off figures of the grade's release runs r24 (release 1.2, commit
a1bd670) and r26 (release 1.3, commit 0a40bb3), at slow for setup and at
fast for hold, with 5% OCV:

.. list-table::
   :header-rows: 1

   * - Figure
     - Base at 106 MHz (r22)
     - Grade at 125 MHz (r24)
     - Grade at 125 MHz (r26)
   * - Setup slack
     - +1.254 ns
     - +0.648 ns
     - +0.515 ns
   * - Hold slack, fast and slow
     - +0.120 and +0.385 ns
     - +0.123 and +0.350 ns
     - +0.120 and +0.289 ns
   * - Clock pin slew at typical, registers
     - 54.2 ps
     - 62.3 ps
     - 65.3 ps
   * - Skew of the port registers
     - 0.101 ns
     - 0.079 ns
     - 0.167 ns
   * - First global route over the adjusted capacity
     - 5 gcell edges, 5 tracks
     - 5 gcell edges, 5 tracks, none in the channels
     - 7 gcell edges, 8 tracks, 6 in the south channel, all with free
       tracks
   * - Static IR drop, VDD and VSS
     - 0.520% and 0.505% at 67.7 mW
     - 0.646% and 0.602% at 79.1 mW
     - 0.444% and 0.394% at 48.1 mW
   * - Utilization with the spares
     - 49.24%
     - 50.68%
     - 50.31%

Each SRAM's clock leads the registers' mean arrival, and its worst read and
write paths at slow, by ``make measure`` in r26 (the flow's extraction; r24's
figures are in release 1.2's copy of this note):

.. list-table::
   :header-rows: 1

   * - SRAM
     - Lead at slow (ns)
     - Lead at fast (ns)
     - Read paths (ns)
     - Write paths (ns)
   * - ``u_fb0``
     - 1.562
     - 0.659
     - +0.987
     - +4.797
   * - ``u_fb1``
     - 1.624
     - 0.714
     - +1.062
     - +4.830
   * - ``u_fb2``
     - 1.565
     - 0.661
     - +0.993
     - +4.868
   * - ``u_fb3``
     - 1.637
     - 0.728
     - +1.075
     - +4.740
   * - ``u_fb4``
     - 1.538
     - 0.639
     - +1.076
     - +4.605
   * - ``u_fb5``
     - 1.625
     - 0.714
     - +1.075
     - +4.728
   * - ``u_fb6``
     - 1.368
     - 0.492
     - +0.912
     - +4.570
   * - ``u_fb7``
     - 1.393
     - 0.514
     - +0.834
     - +4.837
   * - ``u_fb8``
     - 1.473
     - 0.573
     - +0.927
     - +5.016
   * - ``u_fb9``
     - 1.556
     - 0.644
     - +0.968
     - +5.041
   * - ``u_profile``
     - 1.522
     - 0.613
     - +1.619
     - +3.580
   * - ``u_context``
     - 1.491
     - 0.587
     - +2.769
     - +1.947
   * - ``u_cwbuf (A_CLK and B_CLK)``
     - 1.476
     - 0.576
     - +1.313
     - +2.689

The frame buffers' reads are the tightest of the SRAM paths, since the
1024x64 gives its data about 7.3 ns after its clock at slow; in r26 the
tightest is ``u_fb7`` at +0.834 ns in the flow's extraction. The grade's
worst path at sign-off is the descriptor queue's read pointer into
``u_seq.desc_ready`` at +0.515 ns (r26; in r24 the Viterbi decoder's
``br_first`` into its survivor store at +0.648 ns). The drop follows the
power: 0.444% at 48.1 mW against 0.646% at 79.1 mW in r24.
