scdma_fec integration
=====================

``scdma_fec`` is delivered as a flat hard block in IHP SG13G2, timed at
106 MHz on ``clk`` and 50 MHz on ``pclk``. Since release 1.6 it holds
51,319 cells and 13 SRAMs (synthesis with clock gates at 9.43 ns, sign-off's
count) and comes in two outlines laid out from that one netlist, the base
outline and the reduced outline. Both are signed off:
sign-off ended in SIGNOFF PASS on each in the release run of release 1.1, of
commit 1370170 (layouts r22 and r22r, run record of release 1.1), drc and
lvs included. Release 1.2 adds a 125 MHz grade of the base outline, signed
off as ``scdma_fec_125`` from commit a1bd670 (layout r24, run record of
release 1.2), and leaves both outlines as released in 1.1. Release 1.3
lays the grade out again with clock gates in its synthesis and spare groups
of its own, signed off from commit 0a40bb3 (layout r26, run record of
release 1.3); the 106 MHz outlines stay as released in 1.1. Release 1.4
rebuilds both 106 MHz outlines with clock gates and spare groups for reach,
signed off from commit 6e07d6d (layouts r28 and r28r, run record of release
1.4), with a narrower reduced outline. Release 1.5 repairs seven faults of
the RTL (design review, section Release 1.5 and the RTL repairs) and lays
all three levels out again from the new RTL. Both 106 MHz outlines are
signed off from commit 67aed76 (layouts r30 and r30r) and the grade from
commit 43e2797 (layout r30j), both in the run record of release 1.5.
Release 1.6 repairs two faults of the RTL (design review, section Release
1.6 and two further RTL repairs) and lays all three levels out again from
the new RTL. All three are signed off from commit c34c079 (layouts r32,
r32r and r32g, run record of release 1.6). The reduced outline's strip is
now 879 sites (421.92 um), 16.8 um narrower than in releases 1.4 and 1.5,
so the reduced die and its east pins reach 16.8 um farther east.
The reduced outline runs at 106 MHz only (section 125 MHz grade). Each
106 MHz outline carries 171 groups of spare cells for metal-only changes.
The block's ports, registers and transfer rules are given in the scdma_fec
interface description and its function in the scdma_fec specification.
What sign-off leaves out is listed under Known items.

Figures marked r32, r32r and r32g are from the release runs of 1.6, figures
marked r30, r30r and r30j from those of 1.5, figures marked r28 and r28r
from that of 1.4, figures marked r22 and r22r from that
of 1.1, figures marked r24 from that of 1.2 and figures marked r26 from that
of 1.3.
A figure marked r18 comes from an earlier layout of an earlier netlist and
was not measured again.

Sign-off timed the block in two modes, ``func`` and ``shift``, at three
corners, slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V,
-40 C), with 5% OCV and 0.3 ns of setup and 0.05 ns of hold uncertainty.

Outlines
--------

Both dies start at the origin and have the same height. The core keeps
20.16 um to the west, east and north edges and 22.68 um to the south edge.
Sizes and utilization are those of ``make measure`` on each run, spare
cells included.

========  =====  ====================  ====================  ===========
Outline   Run    Core (um)             Die (um)              Utilization
========  =====  ====================  ====================  ===========
Base      r32    3,744.48 x 2,343.60   3,784.80 x 2,386.44   48.94%
Reduced   r32r   3,322.56 x 2,343.60   3,362.88 x 2,386.44   55.04%
Base      r30    3,744.48 x 2,343.60   3,784.80 x 2,386.44   49.09%
Reduced   r30r   3,305.76 x 2,343.60   3,346.08 x 2,386.44   55.45%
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
centre and size of each signal pin. Since release 1.4 both floorplans place
their pins from it, so the base outline's pins stay where RTL freeze fixed
them: ``flow/compare_outlines.py --same-die`` found 0 of 208 pins moved
between release 1.1's base DEF and r28.

Reduced outline
~~~~~~~~~~~~~~~

The reduced outline gives a strip of 879 sites (421.92 um) on the east side
to the MAC's burst assembler (914 sites, 438.72 um, in releases 1.4 and 1.5,
and 863 sites, 414.24 um, in release 1.1). Netlist, constraints, clocks,
scan order and pin order are those of the base outline, and sign-off's frozen check found
no change of ports, logic or pin order against the base layout, the spare
groups included (run record of release 1.6).
These items move:

* The 21 east pins move west by 421.92 um, to x = 3,362.52 um.
  ``flow/compare_outlines.py`` on the routed DEFs of r32 and r32r found the
  187 west, north and south pins in place and each east pin moved by the
  strip. It compares signal pins only.
* ``u_cwbuf`` moves 421.92 um west with the east edge, ``u_context``
  85.44 um west and ``u_profile`` 85.92 um west (floorplan note, section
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
r32    VDD   49      71.56 to 3,700.36       98
r32    VSS   50      33.76 to 3,738.16       100
r32r   VDD   44      71.56 to 3,322.36       88
r32r   VSS   44      33.76 to 3,284.56       88
=====  ====  ======  ======================  =====

Sign-off's drop analysis fed each net at both ends of every full-height strap, at
y = 1.10 and 2,385.34 um. The feeds stand under ``[power]`` in the sign-off
configuration of each outline and are written from the routed DEF by
``make power-sources`` (``flow/power_sources.py``). The drop figures below
therefore hold for a chip grid that keeps both ends of each strap at the
supply. A connection to fewer straps, or along one edge only, was not
analysed. The straps and feeds are those of release 1.1 (r22, r22r). The
routed layout of r32r also has one short TopMetal1 strap on each net near
its north-east corner (x = 3,337.10 um on VDD and 3,341.66 um on VSS, from
about y = 2,275 to 2,367 um; r30r had one on VSS there). They belong to the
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
r32    41.1 mW   VDD   0.3540% (4.25 mV)  1%           1% (12 mV)
r32    41.1 mW   VSS   0.3103% (3.72 mV)  1%           1% (12 mV)
r32r   39.7 mW   VDD   0.3791% (4.55 mV)  1%           1% (12 mV)
r32r   39.7 mW   VSS   0.2654% (3.19 mV)  1%           1% (12 mV)
r30    41.2 mW   VDD   0.3451% (4.14 mV)  1%           1% (12 mV)
r30    41.2 mW   VSS   0.3234% (3.88 mV)  1%           1% (12 mV)
r30r   40.1 mW   VDD   0.3292% (3.95 mV)  1%           1% (12 mV)
r30r   40.1 mW   VSS   0.2603% (3.12 mV)  1%           1% (12 mV)
=====  ========  ====  =================  ===========  =================

The drops are those of sign-off's IR check in the release runs (run records
of releases 1.6 and 1.5). Power is taken on the workload's activity at typical and
stands in the sign-off figures (``runs/signoff.csv``), which hold no drop.

Clocks
------

``clk`` (9.43 ns) enters on the south edge and clocks the data path and
the SRAMs. ``pclk`` (20 ns) enters on the north edge and clocks the APB
slave and the ``pclk`` half of the register bridge. The two clocks are
asynchronous, and their crossings are given in the scdma_fec specification,
section Clocks and modes. In scan shift both run at 40 ns (25 MHz).

Insertion delay runs from the clock pin to the 11,238 registers on ``clk``
(the 171 spare flip-flops among them) and the 103 on ``pclk``, and skew is
the spread of that delay (``make measure``). 7,928 of them sit behind the
863 clock gates, 849 of synthesis and the rtl's 14 (``make gating-report``).

=====  ======  ================================  ================================
Clock  Corner  r32 range, mean, skew (ns)        r32r range, mean, skew (ns)
=====  ======  ================================  ================================
clk    slow    2.855 to 3.388, 3.054, 0.533      2.564 to 2.905, 2.693, 0.341
clk    fast    1.307 to 1.693, 1.421, 0.386      1.167 to 1.403, 1.240, 0.236
pclk   slow    0.526 to 0.532, 0.529, 0.006      0.687 to 0.695, 0.692, 0.008
pclk   fast    0.231 to 0.240, 0.236, 0.009      0.308 to 0.313, 0.310, 0.005
=====  ======  ================================  ================================

The registers behind gates arrive 0.029 ns before the ungated ones on
average at slow and 0.048 ns at fast in r32, and 0.046 ns and 0.029 ns
before in r32r. Each gate's clock pin leads its registers' mean by 0.195 to
0.834 ns (r32) and 0.197 to 0.858 ns (r32r) at slow, and every enable meets
the gate's setup with at least 2.006 ns to spare. The tree's buffers and
gates draw 16.4 mW of the base outline's 41.1 mW (sign-off's clock figure),
14.83 mW in 2,344 tree buffers and 1.60 mW in the 863 gates, most of it in
the leaves (``make power-breakdown``, r32).

Insertion over all registers was not measured at typical. For the 603 port
registers on ``clk`` and the 85 on ``pclk``, sign-off's clocks check gives
the mean arrival and the largest distance from it (release run).

=====  ======  ====================  =====================
Clock  Corner  r32 mean, skew (ns)   r32r mean, skew (ns)
=====  ======  ====================  =====================
clk    slow    3.029, 0.114          2.657, 0.112
clk    typ     1.913, 0.087          1.677, 0.073
clk    fast    1.288, 0.066          1.126, 0.053
pclk   slow    0.520, 0.003          0.676, 0.004
pclk   typ     0.327, 0.004          0.425, 0.003
pclk   fast    0.218, 0.005          0.284, 0.003
=====  ======  ====================  =====================

The specification's limits on this skew are 0.5 ns on ``clk`` and 0.6 ns on
``pclk`` in ``func`` and 1.2 ns in ``shift``. The chip's clock tree should
reach the registers that exchange data with the block at the clock pin of
the block plus this mean. The 14 clock pins of the 13 SRAMs are reached
ahead of the register mean by 1.599 to 1.879 ns at slow and 0.626 to
0.899 ns at fast in r32, and by 1.291 to 1.566 ns and 0.474 to 0.735 ns in
r32r (``make measure``). This early arrival lies inside the block and is
covered by its sign-off. The largest clock pin slew at typical over the
registers is 73.3 ps in r32 and 62.0 ps in r32r (sign-off), against the
specification's 150 ps. Over every clock pin, gates and macros included, it
is 80.8 ps in r32, at ``u_fb4.u_sram/A_CLK``, and 94.0 ps in r32r, at
``clockgate$_845/CLK`` (``make measure``).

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

A core reset alone clears every register of the ``clk`` domain except the
staged ``PROFILE_LO`` half: channel settings, frame states, free pages,
queues, context valid flags, counters, interrupt status and enables. The SRAM
contents are kept but never read as valid, and the profile table is not reset.
``sym_ready``, ``desc_ready``, ``desc_req_valid`` and ``out_valid`` are low
from the third rising edge of ``clk`` after ``rst_n`` falls until the first
cycle after the reset ends. An APB access to a core register or the profile
table during the reset ends with PSLVERR and has no effect, while ``ID`` still
answers. ``irq`` stays low until ``IRQ_ENABLE`` is written.

An APB reset alone leaves decoding running with its configuration. It
clears the ``pclk`` half of the bridge and holds ``irq`` low, and ``irq``
returns afterwards if its status and enable bits are still set. An access
that the reset interrupts is abandoned, and the core performs it once or not
at all.

The specification gives no minimum pulse width. The block assumes a low
pulse of at least two periods of the clock of its domain, 18.86 ns on
``rst_n`` and 40 ns on ``presetn``, since a shorter pulse may fall between
two sampling edges. The testbench applied core resets of one, two and three
``clk`` cycles and APB resets of four ``pclk`` cycles.

After a core reset an APB access may end with PSLVERR and no effect while the
bridge clears its reset flag, for as long as the interface description gives
under APB4 slave, and software repeats it. Before traffic resumes, software
writes each channel's ``CHAN_CFG``, which also loads the number of the frame
period under way, and the profile entries it uses. A context saved before the
reset is dropped without a lost-burst byte. After an APB reset, ``ID``
answers from the first ``pclk`` cycle.

Scan
----

Every flip-flop is a scan flip-flop, and the 11,170 of them form eight chains
from ``scan_in[n]`` to ``scan_out[n]``. The figures are those of r32, whose
chain order r32r keeps. The 171 spare flip-flops are in no chain.

=======  =====  ==============  ========================================
Chain    Flops  Lockup latches  Clocks
=======  =====  ==============  ========================================
0 and 1  1,397  0               ``clk``
2 to 6   1,396  0               ``clk``
7        1,396  2               ``clk``, with a segment of 103 on ``pclk``
=======  =====  ==============  ========================================

``scan_en`` high selects shift and opens the clock gates through their test
enable: the test enables of all 863 gates are on its tree, 11 to 15 buffers
from the port (``flow/check_gate_enables.py``, r32). It is 0 in functional
operation. It drives 10,895 pins through five
levels of ``sg13g2_buf_4`` with a fan-out of 8 (r18). Sign-off holds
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
of r32 and of r32r with ``clk`` and ``pclk`` on one 40 ns waveform and
passed. The
equivalence check compared the netlist with the RTL at ``scan_en`` = 0 only.
No test patterns have been generated, and sign-off reported its fault check
as not applicable (release run).

Spare cells
-----------

Both outlines carry the same 171 spare groups under the same names, for a
fix that is made in metal after the base layers are taped out. 107 groups
stand on a grid of 200 um in the base outline and 187.1 um in the reduced
outline, clear of the macros' halos and of the channel regions, and since
release 1.4 64 more (``spare_107`` to ``spare_170``) stand in the west
band, inside the channels' strips as members of their regions and beside
the macros, at places that each outline finds for itself, so that every
standard cell lies within 200 um of a group (specification, section Spare
cells). The 125 MHz grade carries the grid's 107 groups at the base
outline's places and, since release 1.3, groups of its own in the west
band, inside the channels' strips and beside the macros, 61 in release 1.6
(``spare_107`` to ``spare_167``, r32g), placed so that every standard cell
of the grade lies within 200 um of a group (specification, The 125 MHz
grade, Spare reach); one cell of r32g misses that by 6.6 um (below).
``make views`` writes the list of each layout (``scdma_fec.spares.tsv``:
instance, cell, lower left corner in um, orientation, status), and the
hand-off folder holds all three lists. In release 1.1 the 106 MHz grid left
the west band and the frame-buffer bank's channels without a group. In
release 1.6 the farthest standard cell lies 198.3 um (r32) and 198.0 um
(r32r) from a group. In the grade (r32g) every standard cell but one lies
within 200 um of a group, and that one, the inverter ``_057077_`` in the
west band, lies 206.6 um from ``spare_152``, where an inverter or buffer
fix stays inside the grade's 0.40 ns and a NAND2 fix costs 0.410 ns. A one-gate fix from 200 um costs at most 0.685 ns (XOR2),
inside the 0.80 ns of setup kept on the 106 MHz outlines. The specification
(The 125 MHz grade, Setup reserve) gives the cost by distance. Setup repair in the 106 MHz layouts aims at
1.2 ns so that sign-off keeps these 0.80 ns (+1.356 ns in r32 and +1.216 ns
in r32r). The grade keeps 0.40 ns, with repair aimed at 0.55 ns (0.5 ns in
the ECO), and its setup slack of +0.659 ns in r32g covers a fix from 200 um
of every kind but an XOR2 (0.685 ns).

=====================  ========================  =====  ==========================
Function               Cell                      Count  Inputs
=====================  ========================  =====  ==========================
Inverter               ``sg13g2_inv_2``          171    tied low
Buffer                 ``sg13g2_buf_2``          171    tied low
Two-input NAND         ``sg13g2_nand2_2``        171    tied low
Two-input NOR          ``sg13g2_nor2_2``         171    tied low
Two-input multiplexer  ``sg13g2_mux2_1``         171    tied low
Two-input XOR          ``sg13g2_xor2_1``         171    tied low
Scan flip-flop         ``sg13g2_sdfrbpq_1``      171    tied low, held in reset;
                                                        clock on ``clk``
Tie low                ``sg13g2_tielo``          342    eight pins at most each
=====================  ========================  =====  ==========================

Instances are named ``spare_NNN_KIND`` (KIND is ``inv``, ``buf``,
``nand2``, ``nor2``, ``mux2``, ``xor2``, ``flop``, ``tie0`` or ``tie1``) and
tie nets ``spare_NNN_low0`` and ``spare_NNN_low1``. Every spare is placed
fixed and marked dont_touch but the flip-flop, whose clock pin is a sink of
the ``clk`` tree, so a fix that uses it needs no clock wire. It is held in
reset with its data, scan data and scan enable low, so its output is 0 and
it draws only its clock pin's share of the tree's power. It is not in a scan
chain, so a fix that uses it leaves that register out of scan. Spare outputs
are left open.

A metal-only change on the routed database of an outline takes these steps:

#. Read the outline's routed database and its sign-off parasitics, and pick
   the spares nearest the change from the spare list.
#. Start an incremental global route. The fill and every other cell stay
   where they are, since a cell removed or moved changes the base layers.
#. Take each used spare's inputs off its tie net and connect them, and its
   output, to the nets of the change. A flip-flop takes its data from the
   change, its ``RESET_B`` from the reset of its domain, and keeps
   ``SCE`` and ``SCD`` on the tie. A tie left with no load may stay.
#. Destroy the wires of every net whose pins changed, end the incremental
   global route, and run detailed routing. No cell is added, moved or
   resized.
#. Sign the result off with a ``[frozen]`` table that keeps the base layers
   (the same cells in the same places, fill too) against this release's
   routed DEF, and compare it with the changed RTL in the equivalence
   check.

125 MHz grade
-------------

The grade ``scdma_fec_125`` is the base outline laid out again for a core
clock of 8.0 ns (125 MHz). It drops in where the base outline stands: the
same die, pins, pin layers, macro places, supply straps and the grid's 107
spare groups on the same 200 um grid under the same names (with 61 more of
its own in release 1.6, as the base outline has 64 of its own), the same RTL
and register behaviour, and every cycle figure of the specification. It has
its own netlist, synthesized from that RTL at 8.0 ns with clock gates, and
its own constraints (``constraints/scdma_fec_125.sdc``), and it was signed
off as its own level (run record of release 1.6, run r32g; release 1.5 was
r30j, release 1.3 r26 and release 1.2 r24). The reduced outline has no
125 MHz grade. It is timed and released at 106 MHz only.

.. list-table::
   :header-rows: 1

   * - Item
     - Base outline (r32)
     - 125 MHz grade, release 1.5 (r30j)
     - 125 MHz grade, release 1.6 (r32g)
   * - ``clk`` in ``func``
     - 9.43 ns
     - 8.0 ns
     - 8.0 ns
   * - Bound on each crossing and asynchronous input
     - 9.43 ns
     - 8.0 ns
     - 8.0 ns
   * - Transition limit
     - Liberty's, 2.507 ns
     - 0.64 ns on every net, repair aimed 25% under it and run again after
       the ECO's legalization
     - the same
   * - West pin registers
     - placed by timing
     - in a region against the west edge
     - the same region
   * - Clock gates
     - 863: 849 of synthesis and the rtl's 14, before 7,928 registers
     - 864: 850 of synthesis and the rtl's 14, before 7,930 registers
     - 863: 849 of synthesis and the rtl's 14, before 7,928 registers
   * - Cells synthesized (sign-off's count)
     - 51,319
     - 51,165
     - 51,076
   * - Standard cells placed, spares apart (``make measure``)
     - 66,770
     - 79,959
     - 81,206
   * - Spare groups
     - 171: the grid's 107 and 64 for reach
     - 167: the grid's 107 and 60 for reach
     - 168: the grid's 107 and 61 for reach
   * - Utilization with the spares
     - 48.94%
     - 50.65%
     - 50.62%
   * - Clock port
     - the tree's root buffer
     - an ``sg13g2_buf_16`` beside the pin, then the root buffer
     - the same

``pclk`` stays at 20 ns, and both clocks run at 40 ns in scan shift. The
port groups keep their shares of their own clock, so the budgets in ns are
these, referred like the base outline's to a port register near the mean
arrival.

======  ==============  =====  =============  ====================  ===
Edge    Ports           Clock  Max, func      Left to the block     Min
======  ==============  =====  =============  ====================  ===
West    ``sym_*``       clk    65% (5.20 ns)  2.80 ns               0
North   ``desc_*``      clk    45% (3.60 ns)  4.40 ns               0
North   ``apb_*, irq``  pclk   40% (8.00 ns)  12.00 ns              0
East    ``out_*``       clk    40% (3.20 ns)  4.80 ns               0
South   ``scan_*``      clk    50% (4.00 ns)  4.00 ns               0
======  ==============  =====  =============  ====================  ===

In ``shift`` every group has 50% of 40 ns. ``rst_n`` and ``presetn`` are
held to 8.0 ns from the pin to their synchronizers.

Figures of release 1.6 (run r32g; ``make measure-125`` unless sign-off is
named). Insertion delay on ``clk`` runs from 2.377 to 3.336 ns at slow (mean
2.553 ns, register skew 0.960 ns; the latest is ``u_pool.pair1_west[2]`` at
3.336 ns) and from 1.100 to 1.548 ns at fast (mean 1.179 ns), and on
``pclk`` from 0.513 to 0.522 ns at slow. The 7,928 registers behind clock
gates arrive at 2.406 to 2.730 ns at slow, mean 2.543 ns, and the 3,307
ungated ones at 2.377 to 3.336 ns, mean 2.577 ns. The gated registers' mean
is thus 0.034 ns before the ungated at slow, and 0.029 ns before at fast.
Each gate's clock pin leads its registers' mean by 0.195 to 0.859 ns at slow
(mean 0.392 ns). Synthesis assumes a tree of 0.73 ns behind each of the
grade's gates (specification, Clock gating), less than the largest of these
leads, and every enable still meets its gate's setup with at least 1.421 ns
to spare. For the 604 port registers on ``clk``, sign-off's clocks check
gives a mean of 2.510 ns and a skew of 0.108 ns at slow, 1.591 and 0.083 ns
at typical and 1.076 and 0.063 ns at fast. The skew at slow stays within the
specification's 0.5 ns. The 14 SRAM clock pins lead the registers' mean by
1.336 to 1.646 ns at slow and 0.433 to 0.704 ns at fast. The worst clock pin
slew at typical is 63.4 ps at a register (sign-off) and 102.9 ps over every
clock pin, gates included, at ``clockgate$_652/CLK``. In release 1.5 (r30j)
insertion ran from 2.327 to 2.936 ns at slow (register skew 0.610 ns), the
gates led by 0.311 to 0.895 ns with at least 1.503 ns of enable setup to
spare, and port register skew was 0.352 ns.

The grade draws 47.5 mW on the workload at typical (r32g), against 48.5 mW
in release 1.5 (r30j) and 41.1 mW for the base outline at 106 MHz (r32).
Sign-off puts 21.5 mW in flip-flops, 17.8 mW in the clock network (1.9 mW
of it in the 863 gates, ``make power-breakdown``), 4.1 mW in combinational
cells, 4.0 mW in the SRAMs and under 0.03 mW in leakage. In release 1.5 the
split was 21.6, 18.9, 4.0, 4.0 and 0.03 mW. The grade's grid and feeds are
the base outline's. Sign-off's drop is 0.4081% (4.90 mV) on VDD and 0.3628%
(4.35 mV) on VSS (0.4258% and 0.3889% in release 1.5), so the block's share
of 1% per net in the budget above holds at 125 MHz too.

Known items
-----------

``signoff/pending`` is empty: no item that sign-off checks is open on either
outline or on the 125 MHz grade (release runs of c34c079). In r32g every
standard cell of the grade but one lies within 200 um of a spare group, and
its setup reserve of 0.40 ns covers a one-gate metal fix with an inverter or
buffer anywhere in the block and a NAND2 everywhere but at that cell (0.410
ns at 206.6 um), but not a NOR2, MUX2 or XOR2 at the farthest cells (specification, The 125 MHz grade,
Setup reserve). The grade's 168 spare flip-flops run on the clock, 1.87 mW
of its 47.5 mW with their share of the tree (r32g). A release run of 1.0,
of 937e9a8, had found one fault that earlier runs had not shown: on the
reduced outline a Metal1 wire ran 0.18 um under the bottom edge of ``u_profile``, where the
kit's rule M1.e asks 0.22 um beside the SRAM's wide Metal1. The router holds
Metal1 to a macro's obstruction at the minimum spacing only. The routing
stage now lays strips of Metal1 blockage along every macro edge during
detailed routing, and the ECO routes any net still that near again and
fails if one is left, so no Metal1 wire of the block lies nearer than
0.22 um to a macro edge. A chip that routes its own Metal1 beside the
block's SRAMs needs the same care.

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
  20,000 random cycles for 17 of its 37,309 compare points on both outlines
  of release 1.6 and for 15 on the grade (r32g), among them the solver's
  accumulator ``u_rs.u_solver.acc``, and equivalence was checked with
  ``scan_en`` at 0 only.
* 663 registers with an enable keep their multiplexer without a reason that
  synthesis reports, 448 of them ``u_ingress.chan[*].pages``, in the
  106 MHz netlist and in the grade's alike (specification, Clock gating;
  ``make gating-report``, r32 and r32g).
* The 171 spare flip-flops of each outline run on the clock, 1.84 mW of the
  base outline's 41.1 mW with their share of the tree (r32).
* The IR drop holds for the feeds listed under Power; the division of the
  2% between block and chip is the block's assumption.
* No test patterns have been generated.
* A spare flip-flop that a fix puts to use is not in a scan chain.

Release 1.6 leaves room for a late change or the chip's own clock entry.
The worst setup slack is +1.216 ns (reduced outline) at slow, hold +0.125 ns
(base outline) at fast and the worst clock pin slew over the registers
73.3 ps (base outline) at typical, against the specification's 0 ns,
0 ns and 150 ps. Over every clock pin, gates included, the worst slew is
94.0 ps (reduced outline). In the 125 MHz grade they are +0.659 ns of
setup, +0.110 ns of hold and 63.4 ps over the registers, and 102.9 ps over
every clock pin (r32g).
