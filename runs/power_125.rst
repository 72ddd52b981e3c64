Power recovery of the 125 MHz grade: trials r25a to r25i
=========================================================

Release 1.2's grade (r24) drew 79.1 mW on sign-off's workload at typical,
62% of it in flip-flops, nearly all internal power on clock edges, for
10,881 registers of which only those behind the rtl's 14 clock gates saw a
gated clock. The trials below put clock gates into the grade's synthesis
(specification, The 125 MHz grade, Clock gating) and closed the layout around
them. Each was judged by sign-off's groups ``slack``, ``clocks``,
``electrical`` and ``power`` (``signoff run signoff/scdma_fec_125.toml
--only slack,clocks,electrical,power``) on the routed and ECO'd database,
and by ``make measure-125`` with the flow's own extraction; the power split
is ``flow/power_breakdown.py`` on sign-off's per-instance table. The 106 MHz
outlines were rebuilt from 174caa9's scripts in a folder of their own and
gave release 1.1's DEFs byte for byte.

Figures of sign-off, slow corner for setup, fast for hold (both modes gave
the same hold figure in every trial):

.. list-table::
   :header-rows: 1

   * - Trial
     - Power (mW)
     - Setup (ns)
     - Hold (ns)
     - Clock skew (ns)
     - Port skew (ns)
     - Electrical
   * - r24 (1.2)
     - 79.065
     - +0.648
     - +0.123
     - 0.495
     - 0.079
     - pass
   * - r25a
     - 47.249
     - +0.654
     - +0.118
     - 0.588
     - 0.130
     - a clock buffer with fanout 9
   * - r25b
     - 47.857
     - +0.798
     - +0.113
     - 0.490
     - 0.118
     - 5 scan enable pins over 0.64 ns (0.710 ns)
   * - r25c
     - 48.129
     - +0.555
     - +0.116
     - 0.338
     - 0.099
     - 4 scan enable pins over 0.64 ns (0.685 ns)
   * - r25d
     - 48.519
     - +0.687
     - +0.119
     - 0.364
     - 0.164
     - 3 scan enable pins over 0.64 ns (0.845 ns)
   * - r25e
     - 47.728
     - +0.341
     - +0.119
     - 0.280
     - 0.110
     - pass
   * - r25f
     - 48.692
     - +0.599
     - +0.116
     - 0.543
     - 0.138
     - 17 scan enable pins over 0.64 ns (0.998 ns)
   * - r25g
     - 48.732
     - +0.561
     - +0.123
     - 0.492
     - 0.154
     - pass
   * - r25h
     - not run
     - +0.516
     - +0.119
     - not taken
     - not taken
     - 6 scan enable pins over 0.64 ns (0.770 ns)
   * - r25i (r26's layout)
     - 48.074 (r26)
     - +0.515
     - +0.120
     - 0.723
     - 0.167
     - pass

r25a: clock gates from the registers' enables
---------------------------------------------

Synthesis inserted ``sg13g2_slgcp_1`` gates for every set of at least two
register bits that share an enable, at most eight to a gate: 895 gates for
6,715 bits beside the rtl's 14, and the cell count fell from 65,119 to
50,969 in its log, since a gated register needs no hold multiplexer. The
gates' test enables, which synthesis ties low, join the scan enable tree at
the scan step, and the flow repairs hold a second time with the scan enable
held on.

Power fell from 79.065 to 47.249 mW: registers from 49.254 to 21.083 mW
(sign-off's sequential figure) and the clock tree's buffers from 21.709 to
16.217 mW, with 1.974 mW in the gates (sign-off's clock figure, gates
included, from 21.756 to 18.201 mW). The worst setup path moved to the Viterbi path metrics
into the sequencer's context words (``u_viterbi.pm[0]`` to
``u_seq.mv_entry[2][59]``, +0.654 ns). Electrical failed on one clock buffer
that drove nine pins: two registers' leaves had each split off a leaf for far
registers onto the same parent, which already drove seven. A split leaf now
joins an earlier split of the same parent where the parent is full.

The gates' duty on sign-off's workload (the gated clock's toggles against
the clock's) had a median of 0.0002; 80% of the gates opened in at most one
clock in ten. Twelve gates opened in every clock (``u_ingress.head``,
``head_sel`` and the Chien-Forney stage registers), where a gate costs its
own 2.15 uW and saves nothing.

r25b: busy registers ungated, spare groups for reach
----------------------------------------------------

The registers of those twelve gates and the solver's ``step`` (duty 0.999)
keep their multiplexer (the rule and the figures are in the
specification). Spare groups were added
where the grid left cells farther than 200 um from a group: 36 groups, in
the west band, in the channels' strips and beside the macros, after which
every one of 79,266 cells lay within 200 um (``flow/spare_fix_cost.py
--reach 200``). A first cut that counted cells against 185 um added 222
groups, many for a single cell each, and was dropped.

Electrical failed on five scan enable pins at 0.710 ns: a group of the
tree's second level joined three level-one buffers in the west band to five
east of the bank, 1,750 um apart, since the snake order runs from one end of
a band to the other. The flow's timer sees no edge on the case-held scan
enable, so repair had left it. A group of the tree now ends before a pin
that lies more than 600 um from its first one.

r25c: scan enable groups held to a span
---------------------------------------

Electrical still failed, on four pins at 0.685 ns: the level-one buffer of a
group in the middle channel stood in the west band, 1,600 um from its loads,
which the channel's regions had taken in. make measure now also reported
the gates' lead: each gate's clock pin 0.196 to 0.727 ns ahead of its
registers' mean at slow, 0.385 ns on average, against the 158 ps behind a
gate that synthesis had assumed. Synthesis is now told 730 ps.

r25d: the gates' lead in synthesis, tree buffers at their loads' centre
-----------------------------------------------------------------------

With the lead, synthesis gated the same bits (no enable late) and needed the
enables at 6.749 ns in place of 7.000 ns. Each scan enable buffer above the
leaves now goes to its loads' centre after global placement. The leaves
were fine, but the tree's top nets now crossed the die: three pins of the
sixth level at 0.845 ns. Four repair buffers lay 233 um from a spare group,
since the clock tree and repair put cells where placement had left none.

r25e: repair of the tree's top, spares for free area
----------------------------------------------------

Repair runs once at placement with the scan enable free and the tree open to
it, and the top buffer stays where the placer puts it, between the port and
its loads. Spare groups for reach also count sampled points of free row
area: 60 groups added, 0 of 80,779 cells farther than 200 um. Electrical,
clocks and slack passed, 47.728 mW, but setup came to +0.341 ns, under the
0.40 ns reserve: ``u_viterbi.pm[49]`` launched behind a gate of synthesis
at 2.658 ns (late, slow) into ``u_viterbi.surv_store[9].word[26]``, captured
behind the rtl gate at 2.311 ns (early), with 6.75 ns of data path. The
flow's extraction had read +0.455 ns on it. The trials so far had ranged
from +0.34 to +0.80 ns with repair aimed at 0.05 ns, so the grade's repair
now aims at 0.55 ns on the tree and the routes and 0.5 ns in the ECO.

r25f: setup repair aimed at the reserve
---------------------------------------

The last busy gate (``u_rs.u_chien_forney.pair2``, ``pair3``, ``root2``,
``root3``, duty 1.0) was left out too. Setup came to +0.599 ns at sign-off,
on a west input (``sym_q[2]`` into ``u_ingress.in_q[2]``), and the five
worst register paths in the flow's extraction were the 1024x64 reads
(+0.720 ns). Electrical
failed on 17 scan enable pins at 0.998 ns: the repair with the scan enable
free had shrunk a leaf to ``sg13g2_buf_2``, and the leaf, whose eight pins
lay in two regions (``pair0_west`` and ``buffer0``), belonged to neither and
stood at the channel's mouth, 1,000 um from its loads. A group of the tree
now also ends where the region changes, so that each buffer serves one
region and joins it, and the repair at placement opens only the tree's
levels from the second up.

r25g: scan enable groups kept to regions
----------------------------------------

The tree's leaves fell from 1,846 to 1,497, as each now gathers eight pins of
one region; a first cut that let a buffer of the second level and up sort by
its own place made groups of one pin at every change of region (10 levels,
258 leaves of a single pin), and the channels' regions ran out of room
(legalizing stopped 8,045 sites short). Sorting a buffer that serves one
region with that region's pins, and two regions that share a centre by
their rank, gave 7 levels. Sign-off's four groups passed: 48.732 mW,
setup +0.561 ns (``u_seq.dq_rd_ptr[2]`` into ``u_seq.desc_ready``, a path of
the descriptor queue), hold +0.123 ns at fast in both modes (a scan link,
``u_pool.buffer[4].capture[8]`` into ``capture[11]``), 63.5 ps of clock pin
slew at the registers. ``make measure-125``: 0 of 81,410 cells farther than
200 um from a spare group (167 groups), gated registers' mean 0.021 ns before
the ungated at slow and 0.001 ns at fast, the gates' clock pins 0.184 to
0.799 ns ahead of their registers, every enable +1.147 ns at the gates,
102.4 ps of clock pin slew at typical over every pin, at
``clockgate$_152/CLK``. ``make scan-sim-125``, ``make ci-flow-125`` and
``make equiv-125`` passed. r25g's scripts are those of the first release
run of 1.3, r26a, which stopped on sign-off's crossings check: the pclk
segment of a scan chain ended on a synchronizer's first stage
(``runs/release_1_3.rst``); the trials had not run that check.

r25h: no first stage before a lockup latch
------------------------------------------

With the chain order fixed, sign-off's ``crossings`` group passed, but six
pins of the scan enable tree's fourth level came to 0.770 ns at slow: the
repair with the scan enable free runs at placement, on estimated wires, and
the routed nets were longer.

r25i: the scan enable tree repaired again in the ECO
----------------------------------------------------

The same repair now also runs in the ECO at extracted parasitics. Sign-off's
``crossings``, ``electrical``, ``slack`` and ``clocks`` groups passed:
setup +0.515 ns (``u_seq.dq_rd_ptr[1]`` into ``u_seq.desc_ready``), hold
+0.120 ns at fast in both modes, port skew 0.167 ns, 65.3 ps at the
registers. The release run of 0a40bb3 (r26) rebuilt this layout byte for
byte and signed it off (``runs/release_1_3.rst``).
