scdma_fec integration
=====================

``scdma_fec`` is delivered as a flat hard block in IHP SG13G2, timed at
106 MHz on ``clk`` and 50 MHz on ``pclk``. It holds 65,118 cells and 13 SRAMs
(synthesis at 408b0fa) and comes in two outlines laid out from one frozen
netlist, the base outline and the reduced outline. Both are signed off:
sign-off ended in SIGNOFF PASS on each in the release run of commit 1296112
(layouts r20 and r20r, run record of the release runs), drc and lvs
included. Its ports, registers and transfer rules are given in the
scdma_fec interface description and its function in the scdma_fec
specification. What sign-off leaves out is listed under Known items.

Figures marked r20 and r20r are from the release run. r18 and r18r are the
earlier layouts of the same netlist, with the placement and clock tree that
r20 and r20r keep; the release run repeated each figure of theirs that it
measures to the digits given here.

Sign-off timed the block in two modes, ``func`` and ``shift``, at three
corners, slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V,
-40 C), with 5% OCV and 0.3 ns of setup and 0.05 ns of hold uncertainty.

Outlines
--------

Both dies start at the origin and have the same height. The core keeps
20.16 um to the west, east and north edges and 22.68 um to the south edge.
Sizes and utilization are those of ``make measure`` on each run.

========  =====  ====================  ====================  ===========
Outline   Run    Core (um)             Die (um)              Utilization
========  =====  ====================  ====================  ===========
Base      r20    3,744.48 x 2,343.60   3,784.80 x 2,386.44   48.95%
Reduced   r20r   3,330.24 x 2,343.60   3,370.56 x 2,386.44   55.06%
========  =====  ====================  ====================  ===========

The 208 signal pins lie on Metal2 (0.20 x 0.72 um) on the north and south
edges and on Metal3 (0.72 x 0.20 um) on the west and east edges. Spans are
given for the base outline.

=====  ======  ====  ======================  ===============================
Edge   Layer   Pins  Span (um)               Ports
=====  ======  ====  ======================  ===============================
West   Metal3  33    y 1,181.04 to 1,235.64  ``sym_*``
North  Metal2  135   x 1,340.16 to 1,808.64  ``desc_*``, ``apb_*``, ``irq``,
                                             ``pclk``, ``presetn``
East   Metal3  21    y 1,561.56 to 1,637.16  ``out_*``
South  Metal2  19    x 1,769.28 to 3,050.88  ``clk``, ``rst_n``, ``scan_*``
=====  ======  ====  ======================  ===============================

The pin-order file ``flow/pin_order.tsv``, written by ``flow/pin_order.py``
from the routed DEF of r18, gives the edge, place along the edge, layer,
centre and size of each signal pin. The reduced floorplan places its pins
from it.

Reduced outline
~~~~~~~~~~~~~~~

The reduced outline gives a strip of 863 sites (414.24 um) on the east side
to the MAC's burst assembler. Netlist, constraints, clocks, scan order and
pin order are those of the base outline, and sign-off's frozen check found
no change of ports, logic or pin order against the base layout (run record
of the release runs).
These items move:

* The 21 east pins move west by 414.24 um, to x = 3,370.20 um.
  ``flow/compare_outlines.py`` on the routed DEFs of r20 and r20r found the
  187 west, north and south pins in place and each east pin moved by the
  strip. It compares signal pins only.
* ``u_cwbuf`` moves 414.24 um west with the east edge, ``u_context``
  77.76 um west and ``u_profile`` 78.24 um west (floorplan note, section
  Macro moves).
* The supply straps end at the narrower edge, as given under Power.

Standard cells are placed and buffered anew, and figures are given by run.

Power
-----

The block has one supply, VDD with ground VSS, at a nominal 1.20 V. Its
supply pins are vertical TopMetal1 straps, 2.2 um wide, over the full die
height, at a pitch of 75.6 um on each net. Metal1 rails under the straps feed
the standard cells, and Metal5 straps cross the Metal4 supply pins of each
SRAM and climb to TopMetal1. The block puts no shape on TopMetal2, which is left to the
chip.

=====  ====  ======  ======================  =====
Run    Net   Straps  Strap centres, x (um)   Feeds
=====  ====  ======  ======================  =====
r20    VDD   49      71.56 to 3,700.36       98
r20    VSS   50      33.76 to 3,738.16       100
r20r   VDD   44      71.56 to 3,322.36       88
r20r   VSS   44      33.76 to 3,284.56       88
=====  ====  ======  ======================  =====

Sign-off's drop analysis fed each net at both ends of every full-height strap, at
y = 1.10 and 2,385.34 um. The feeds stand under ``[power]`` in the sign-off
configuration of each outline and are written from the routed DEF by
``make power-sources`` (``flow/power_sources.py``). The drop figures below
therefore hold for a chip grid that keeps both ends of each strap at the
supply. A connection to fewer straps, or along one edge only, was not
analysed. The routed layout of r20r also has one short TopMetal1 strap on
each net near its north-east corner (VDD at x = 3,343.94 um, VSS at
x = 3,348.50 um, from about y = 2,275 to 2,367 um). These two belong to the
supply pins but were not fed in the analysis.

IR-drop budget
~~~~~~~~~~~~~~

The specification's limit on static IR drop is 2% of the supply on each net,
and sign-off holds the drop inside the block, measured from the feeds, to the
whole 2%. The drop in the chip's grid up to the feeds adds to it, and the
specification does not say how the 2% is divided. The split used here is
therefore an assumption of the block, not a rule of the specification. It
gives each net 1% (12 mV) inside the block and 1% (12 mV) in the chip's grid
from the supply pads to the block's feeds.

=====  ========  ====  =================  ===========  =================
Run    Power     Net   Measured drop      Block share  Left for the chip
=====  ========  ====  =================  ===========  =================
r20    66.0 mW   VDD   0.5125% (6.15 mV)  1%           1% (12 mV)
r20    66.0 mW   VSS   0.4948% (5.94 mV)  1%           1% (12 mV)
r20r   66.2 mW   VDD   0.5028% (6.03 mV)  1%           1% (12 mV)
r20r   66.2 mW   VSS   0.4978% (5.97 mV)  1%           1% (12 mV)
=====  ========  ====  =================  ===========  =================

The drops are those of sign-off's IR check in the release run (run record
of the release runs). Power is taken on the workload's activity at typical and
stands in the sign-off figures (``runs/signoff.csv``), which hold no drop.

Clocks
------

``clk`` (9.43 ns) enters on the south edge and clocks the data path and
the SRAMs. ``pclk`` (20 ns) enters on the north edge and clocks the APB
slave and the ``pclk`` half of the register bridge. The two clocks are
asynchronous, and their crossings are given in the scdma_fec specification,
section Clocks and modes. In scan shift both run at 40 ns (25 MHz).

Insertion delay runs from the clock pin to the 10,780 registers on ``clk``
and the 101 on ``pclk``, and skew is the spread of that delay
(``make measure``).

=====  ======  ================================  ================================
Clock  Corner  r20 range, mean, skew (ns)        r20r range, mean, skew (ns)
=====  ======  ================================  ================================
clk    slow    2.684 to 3.387, 2.811, 0.703      2.731 to 3.255, 2.867, 0.523
clk    fast    1.115 to 1.462, 1.166, 0.347      1.118 to 1.366, 1.176, 0.248
pclk   slow    0.528 to 0.533, 0.531, 0.005      0.564 to 0.569, 0.566, 0.005
pclk   fast    0.228 to 0.231, 0.230, 0.003      0.250 to 0.253, 0.251, 0.003
=====  ======  ================================  ================================

Insertion over all registers was not measured at typical. For the 625 port
registers on ``clk`` and the 85 on ``pclk``, sign-off's clocks check gives
the mean arrival and the largest distance from it (release run).

=====  ======  ====================  =====================
Clock  Corner  r20 mean, skew (ns)   r20r mean, skew (ns)
=====  ======  ====================  =====================
clk    slow    2.845, 0.090          2.859, 0.138
clk    typ     1.757, 0.058          1.748, 0.079
clk    fast    1.149, 0.039          1.135, 0.050
pclk   slow    0.537, 0.004          0.564, 0.002
pclk   typ     0.342, 0.003          0.362, 0.003
pclk   fast    0.230, 0.004          0.251, 0.003
=====  ======  ====================  =====================

The specification's limits on this skew are 0.5 ns on ``clk`` and 0.6 ns on
``pclk`` in ``func`` and 1.2 ns in ``shift``. The chip's clock tree should
reach the registers that exchange data with the block at the clock pin of
the block plus this mean. The 14 clock pins of the 13 SRAMs are reached
ahead of the register mean by 1.489 to 1.691 ns at slow and 0.502 to
0.706 ns at fast in r20, and by 1.477 to 1.752 ns and 0.467 to 0.714 ns in
r20r (``make measure``). This early arrival lies inside the block and is
covered by its sign-off. The largest clock pin slew at typical is 147 ps in
r20 and 124.8 ps in r20r, against the specification's 150 ps.

Port budgets
------------

The constraints (``constraints/scdma_fec.sdc``) give each port group a share
of the period for the chip, the same for its inputs and its outputs. Input
delay is the time that the chip takes from the clock edge to the pin of the
block. Output delay is the time left to the chip from the pin to its
capturing register, setup included. Both are referred to the clock at a port
register near the mean above. A minimum of 0 means that the hold checks of
the block assume that no input changes before the clock edge and that the
chip's registers need no hold time after it.

======  ==============  =====  =============  =============  ===
Edge    Ports           Clock  Max, func      Max, shift     Min
======  ==============  =====  =============  =============  ===
West    ``sym_*``       clk    65% (6.13 ns)  50% (20 ns)    0
North   ``desc_*``      clk    45% (4.24 ns)  50% (20 ns)    0
North   ``apb_*, irq``  pclk   40% (8.00 ns)  50% (20 ns)    0
East    ``out_*``       clk    40% (3.77 ns)  50% (20 ns)    0
South   ``scan_*``      clk    50% (4.72 ns)  50% (20 ns)    0
======  ==============  =====  =============  =============  ===

The constraints take an ``sg13g2_buf_4`` as the driver of each input and a
load of 20 fF on each output, 50 fF on ``sym_ready``. ``rst_n`` and
``presetn`` carry no budget. Each is held to 9.43 ns from its pin to its
synchronizer, clock latency ignored, with no hold check.

Resets
------

``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain.
Each is active low and asynchronous to its clock, and a two-flop
synchronizer (``u_rst_core``, ``u_rst_apb``) turns it into a synchronous
reset. The clock must therefore run while the reset is low, and the release
needs no timing from the chip.

A core reset alone clears every register of the ``clk`` domain: channel
settings, frame states, free pages, queues, context valid flags, counters,
interrupt status and enables. The SRAM contents are kept but never read as
valid, and the profile table is not reset. ``sym_ready``, ``desc_ready``,
``desc_req_valid`` and ``out_valid`` are low from the third rising edge of
``clk`` after ``rst_n`` falls until the first cycle after the reset ends.
An APB access to a core register or the profile table during the reset ends
with PSLVERR and has no effect, while ``ID`` still answers. ``irq`` stays
low until ``IRQ_ENABLE`` is written.

An APB reset alone leaves decoding running with its configuration. It
clears the ``pclk`` half of the bridge and holds ``irq`` low, and ``irq``
returns afterwards if its status and enable bits are still set. An access
that the reset interrupts is abandoned, and the core performs it once or not
at all.

The specification gives no minimum pulse width. The block assumes a low
pulse of at least two periods of the clock of its domain, 18.86 ns on
``rst_n`` and 40 ns on ``presetn``, since a shorter pulse may fall between
two sampling edges. The testbench applied core resets of one and three
``clk`` cycles and APB resets of four ``pclk`` cycles.

After a core reset the first APB access may end with PSLVERR and no effect
while the bridge clears its reset flag, and software repeats it. Before
traffic resumes, software writes each channel's ``CHAN_CFG``, which also
loads the number of the frame period under way, and the profile entries it
uses. A context saved before the reset is dropped without a lost-burst byte.
After an APB reset, ``ID`` answers from the first ``pclk`` cycle.

Scan
----

Every flip-flop is a scan flip-flop, and the 10,881 of them form eight chains
from ``scan_in[n]`` to ``scan_out[n]``. The figures are those of r20, whose
chain order r20r keeps.

=======  =====  ==============  ========================================
Chain    Flops  Lockup latches  Clocks
=======  =====  ==============  ========================================
0        1,361  0               ``clk``
1 to 6   1,360  0               ``clk``
7        1,360  2               ``clk``, with a segment of 101 on ``pclk``
=======  =====  ==============  ========================================

``scan_en`` high selects shift and opens the clock gates through their test
enable. It is 0 in functional operation. It drives 10,895 pins through five
levels of ``sg13g2_buf_4`` with a fan-out of 8 (r18, whose placement r20
keeps). Sign-off holds
``scan_en`` constant in each mode, and a transition on it is not timed.

The ``pclk`` segment of chain 7 sits between two lockup latches
(``scan_lockup_0``, ``scan_lockup_1``), each open while the clock of its
launching flop is low (``flow/scan.tcl``). In ``shift`` sign-off times
``clk`` and ``pclk`` as one 40 ns waveform, and the crossings through the
latches kept at least 16.65 ns of setup and 18.0 ns of hold slack at slow
(r18 in parts; the release run did not print these paths). A phase difference between the two clocks comes off these margins,
so the chip drives both from one test clock during shift. In ``func`` the
latch paths are bounded by 9.43 ns with no hold check.

The scan simulation (``make scan-sim``) shifted a pattern through each chain
of r20 and of r20r with ``clk`` and ``pclk`` on one 40 ns waveform and passed. The
equivalence check compared the netlist with the RTL at ``scan_en`` = 0 only.
No test patterns have been generated, and sign-off reported its fault check
as not applicable (release run).

Known items
-----------

``signoff/pending`` is empty: no item that sign-off checks is open on either
outline (release run of 1296112). A first release run, of 937e9a8, had
found one fault that earlier runs had not shown: on the reduced outline a
Metal1 wire ran 0.18 um under the bottom edge of ``u_profile``, where the
kit's rule M1.e asks 0.22 um beside the SRAM's wide Metal1. The router holds
Metal1 to a macro's obstruction at the minimum spacing only. The ECO now
routes any net that near again beside blockage strips and fails if one is
left, so no Metal1 wire of the block lies nearer than 0.22 um to a macro
edge. A chip that routes its own Metal1 beside the block's SRAMs needs the
same care.

Sign-off takes the kit's SRAMs as black boxes. A flat run of the kit's own
DRC deck reads their layouts and reports ``metal1_pin_Offgrid`` markers on
Metal1 pin shapes that lie off the kit's grid inside them. Its offgrid table
run on each shipped SRAM file alone gives these counts (run record of r19):

.. list-table::
   :header-rows: 1

   * - SRAM master
     - Instances
     - Markers per instance
     - Markers in the block
   * - RM_IHPSG13_1P_1024x64_c2_bm_bist
     - 10 (frame buffers)
     - 1,024
     - 10,240
   * - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 1 (``u_profile``)
     - 1,024
     - 1,024
   * - RM_IHPSG13_1P_64x64_c2_bm_bist
     - 1 (``u_context``)
     - 1,024
     - 1,024
   * - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 1 (``u_cwbuf``)
     - 0
     - 0

The chip's DRC will therefore show 12,288 such markers inside the block,
all in the kit's single-port SRAM layouts. Each SRAM in the block's GDS
keeps its shipped cell tree, which the stream checks (``flow/stream.py``);
an earlier stream had stacked the SRAM files' same-named subcells, and the
36,864 markers reported on r18 were three such copies of the same pin
shapes.

What sign-off did not check, or checked in part:

* drc ran the kit's deck without its extra rules (sign-off's choice for a
  design of over 10,000 cells) and without density. The block carries no
  metal density fill; density fill, if the chip needs it, is added at the
  chip level. Nothing inside the SRAMs was checked by drc or lvs.
* lvs extracted the standard cells and the wiring and compared them with the
  netlist, with the SRAMs as black boxes checked at their edges.
* The rtl check's proof of the final netlist against the RTL rests on
  20,000 random cycles for 1 of its 36,442 compare points
  (``u_seq.s_lk[7]``), and equivalence was checked with ``scan_en`` at 0
  only.
* The IR drop holds for the feeds listed under Power; the division of the
  2% between block and chip is the block's assumption.
* No test patterns have been generated.

Two margins of the base outline are thin: clock pin slew 147.1 ps at
typical against 150, and hold +0.072 ns at fast. The run record of the
release runs names the pins and what would be tried first if a late change
takes either over. The stand-in checks of earlier runs, ``make kit-drc`` (the
kit's deck on the GDS) and ``make gds-vs-def`` (the GDS against the routed
DEF), stay in the flow as extra checks and were not run in the release run.
