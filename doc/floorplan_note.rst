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
pins' span, which holds the 32 west input registers and the ``sym_ready``
flip-flop (in r30j at x 20 to 33 um and y 1,096 to 1,248 um, 29 to 105 um
from their pins). Scan runs in eight chains of 1,397 and 1,396 flip-flops
(r30j), stitched for the grade's own netlist.

Since release 1.3 the grade also places its clock gates and spare groups of
its own (run r30j, whose routed DEF equals trial r30i's):

* Clock gates. The 864 ``sg13g2_slgcp_1`` gates (850 of synthesis, 14 of
  the rtl) stand beside their registers, where the placer pulls them: a
  gate's distance to the centre of the registers that it clocks averages
  18.5 um, and the worst is 249.7 um, ``clockgate$_363``, whose eight
  registers (``u_pool.held`` bits 16 to 23) lie in two groups far apart and
  hang on a small tree of its own (``make measure-125``). No gate stands in
  a channel region. Of the registers there, only ``u_pool.held_here[4]``
  and ``[6]`` in the middle channel load through a gate
  (``clockgate$_365``, at the channel's mouth east of the bank). No gate
  of synthesis stands behind a gate of the rtl.
* Spare groups. The grid's 107 groups stay at their places, and 60 more
  stand where the grid reached no cell or free row area within 200 um: 12
  in the west band, 21 inside the channels' strips as members of their
  regions (five in the south channel's west half, four in its east half,
  four and four in the middle channel's, two and two in the north
  channel's), and 27 beside the macros and along the core's edges. Every
  one of the 79,959 standard cells lies within 200 um of a group, the
  farthest 200.0 um (``flow/spare_fix_cost.py --reach 200``).

Sign-off figures of the grade's release runs r26 (release 1.3, commit
0a40bb3) and r30j (release 1.5, commit 43e2797), at slow for setup and at
fast and slow for hold, with 5% OCV. The base outline's are in the table
under Timing and IR drop.

.. list-table::
   :header-rows: 1

   * - Figure
     - Grade at 125 MHz (r26)
     - Grade at 125 MHz (r30j)
   * - Setup slack
     - +0.515 ns
     - +0.740 ns
   * - Hold slack, fast and slow, both modes
     - +0.120 and +0.289 ns
     - +0.114 and +0.305 ns
   * - Clock pin slew at typical, registers
     - 65.3 ps
     - 68.9 ps
   * - Clock pin slew at typical, every pin (``make measure-125``)
     - 97.5 ps
     - 98.7 ps
   * - Register skew at slow (``make measure-125``)
     - 0.716 ns
     - 0.610 ns
   * - Skew of the port registers
     - 0.167 ns
     - 0.352 ns
   * - First global route over the adjusted capacity
     - 7 gcell edges, 8 tracks, 6 in the south channel, all with free
       tracks
     - none
   * - Static IR drop, VDD and VSS
     - 0.444% and 0.394% at 48.1 mW
     - 0.426% and 0.389% at 48.5 mW
   * - Utilization with the spares
     - 50.31%
     - 50.65%

The grade routes with no violation, and sign-off's drc and lvs pass on it
(r30j). Its repair keeps a quarter of the 0.64 ns transition limit in hand,
since sign-off's wires at slow are 12% heavier than the flow's extraction,
and the ECO repairs slew once more after its legalization, which can carry
a new buffer far from the place that repair chose. The worst transition at
slow is 0.529 ns at sign-off (r30j).

Each SRAM's clock leads the registers' mean arrival, and its worst read and
write paths at slow, by ``make measure-125`` in r30j (the flow's extraction;
r26's figures are in release 1.3's copy of this note):

.. list-table::
   :header-rows: 1

   * - SRAM
     - Lead at slow (ns)
     - Lead at fast (ns)
     - Read paths (ns)
     - Write paths (ns)
   * - ``u_fb0``
     - 1.541
     - 0.606
     - +0.961
     - +4.885
   * - ``u_fb1``
     - 1.607
     - 0.664
     - +1.077
     - +4.678
   * - ``u_fb2``
     - 1.539
     - 0.607
     - +0.968
     - +4.860
   * - ``u_fb3``
     - 1.613
     - 0.672
     - +1.084
     - +4.677
   * - ``u_fb4``
     - 1.536
     - 0.599
     - +0.957
     - +4.652
   * - ``u_fb5``
     - 1.600
     - 0.658
     - +1.022
     - +4.763
   * - ``u_fb6``
     - 1.340
     - 0.431
     - +0.735
     - +4.716
   * - ``u_fb7``
     - 1.374
     - 0.459
     - +0.779
     - +4.792
   * - ``u_fb8``
     - 1.464
     - 0.527
     - +0.836
     - +5.045
   * - ``u_fb9``
     - 1.545
     - 0.596
     - +0.898
     - +4.939
   * - ``u_profile``
     - 1.510
     - 0.564
     - +1.533
     - +3.802
   * - ``u_context``
     - 1.478
     - 0.538
     - +2.783
     - +2.236
   * - ``u_cwbuf (A_CLK and B_CLK)``
     - 1.461
     - 0.527
     - +1.429
     - +2.244

The frame buffers' reads are the tightest of the SRAM paths, since the
1024x64 gives its data about 7.3 ns after its clock at slow. In r30j the
tightest is ``u_fb6`` at +0.735 ns in the flow's extraction, and the same
read is the grade's worst path at sign-off, ``u_fb6``'s data into
``u_pool.buffer[6].capture[53]`` at +0.740 ns (in r26 the descriptor
queue's read pointer into ``u_seq.desc_ready`` at +0.515 ns). Both drops
stay under 0.43%, against the block's share of 1% (scdma_fec integration,
section IR-drop budget).
