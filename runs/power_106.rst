Power recovery and spare reach of the 106 MHz outlines: trials r27a to r27h
===========================================================================

Release 1.1's base and reduced outlines drew 67.707 and 66.3 mW on sign-off's
workload at typical (r22, r22r), with clock gates in front of only the 1,288
registers behind the rtl's 14 gates, and left 9,642 of the base layout's
78,704 standard cells farther than 200 um from a spare group. The trials
below rebuilt both outlines from one new netlist with clock gates and spare
groups for reach (specification, Clock gating and Spare cells), with the
flow corrections that the grade took in release 1.2 where they apply to the
106 MHz constraints. Each trial was judged by ``make measure`` on the routed
and ECO'd database and by ``flow/spare_fix_cost.py --reach 200``; r27d also
by sign-off's groups ``slack``, ``clocks``,
``electrical`` and ``power`` (``signoff run signoff/scdma_fec.toml --only
slack,clocks,electrical,power``, each outline with its own ``--out``). The
power split is ``flow/power_breakdown.py`` on sign-off's per-instance table,
the gates' figures ``tools/gating_report.py``. The grade was rebuilt from the
same scripts after every change to a shared one, and its routed DEF stayed
release 1.3's byte for byte (SHA-256 7c59ca8e...).

r27a: clock gates in the 106 MHz synthesis, the base outline
------------------------------------------------------------

Synthesis of the 106 MHz level now takes the grade's gating: the gate
``sg13g2_slgcp_1`` freed by name, two to eight bits a gate, the grade's busy
list ungated, and the gate's clock lead. The lead is that of the 106 MHz
tree: the base layout's gates led their registers' mean arrival by 0.183 to
0.754 ns at slow and the reduced outline's by up to 0.829 ns, so synthesis
is told 820 ps, with a clock latency of 3.0 ns from
``constraints/scdma_fec_synth.sdc`` (the layouts' insertion is 2.75 to
3.35 ns at slow). Synthesis built 883 gates for 6,622 bits, none of them
keeping a multiplexer, left 88 bits in sets of one and none with a late
enable, and the cell count fell from 65,105 to 51,325 (its log; 10,881
registers, met with 0.09 ns to spare by its estimate).

The flows of both outlines take from the grade: the gate cell allowed,
hold repaired again with ``scan_en`` held at 1, the scan enable tree's groups
held to 600 um with their buffers at their loads' centre and the tree
repaired in the ECO, repair cells in a region's box joining the region, a
leaf of its own for registers farther than 100 um from a leaf that joins a
region, the cut layers' resistances at the technology LEF's values, and the
port budgets' reference register at fast. Ties stay as released (review
w3).

The base outline's own reach search needed 64 groups beyond the grid's 107.
The count is now fixed at 64 for both outlines (review w1): each outline
places them with its own search, puts any it does not need at the places
farthest from every group, and stops if it would need more.

Base outline: 67,219 cells, 48.81% utilization (48.5 to 49.5 asked), register
skew 0.390 ns at slow (earliest ``spare_026_flop``, latest
``u_pool.pair1_east[29]``) and 0.265 ns at fast, the gated registers' mean
0.043 ns before the ungated at slow and 0.032 ns at fast, each gate 15.4 um
from its registers' centre on average (worst 187.3 um), the macros' clocks
1.445 to 1.745 ns ahead of the registers' mean at slow and 0.464 to 0.745 ns
at fast, the gates' enables +1.634 ns at slow, worst clock pin slew at
typical 79.4 ps (``u_fb2.u_sram/A_CLK``), and flow setup +1.782 ns at slow
(``u_viterbi.pm[24]`` into ``u_seq.mv_entry[3][39]``). Its pins had been
placed anew, which r27f found and corrected.

r27b: the reduced outline with release 1.1's strip
--------------------------------------------------

With 1.1's strip of 863 sites the reduced outline reached 54.84%, under the
55.0% asked (review w2), a worst clock pin slew of 145.8 ps at typical and a
register skew of 0.296 ns at slow. Its final area was 1,264,261 um2 of
standard cells, 25,442 um2 of spares and 2,990,703 um2 of macros,
4,280,406 um2 in all. Aimed at 55.25%, that asks for a core of
7,747,341 um2, 3,305.74 um wide at the core's 2,343.60 um; the base core is
3,744.48 um wide, so the strip is (3,744.48 - 3,305.74) / 0.48 = 914.0
sites, and 914 whole sites leave a core of 3,305.76 um.

r27c: a strip of 914 sites
--------------------------

Utilization 55.23%, but the register skew at slow rose to 0.700 ns (earliest
``spare_018_flop`` at 2.852 ns, latest ``u_pool.s1_buf[1]`` at 3.552 ns),
over 1.1's 0.524 ns plus 0.1, and the worst clock pin slew at typical was
209.3 ps at ``u_pool.s1_buf[1]``, driven by the split leaf
``clkbuf_leaf_578_clk_split``. Flow setup +1.825 ns (``u_viterbi.pm[8]``
into ``u_seq.mv_entry[0][39]``).

The split leaf drove two registers 1,190 um apart, ``u_pool.s0_buf[1]`` at
(130.6, 1213.4) and ``u_pool.s1_buf[1]`` at (937.0, 430.9) um. The placer
had put both in the 20 um gap between the west and east channel regions of
the middle channel, at x = 936.5 um, walled in by the regions and by the
macros above and below. The tree builder put its trunk buffers into that
gap, since it lies at the centre of the registers, and its legalizer pushed
the two registers out of it, 806 and 734 um away; the flow's leaf split then
hung them on one leaf at their centre, and the setup repair moved that leaf
400 um west. Only these two registers moved more than 30 um in the tree
step; none moved in the base outline. Returning them to their placed site
alone did not help: the legalizer found no room nearer than 807 um.

r27d: pushed registers back as members of the nearest region
------------------------------------------------------------

The tree step now records every register's placed site, and a register that
the tree builder moves farther than 100 um goes back to it as a member of
the nearest region within 100 um, whose rows beside the gap have room, and
is legalized there (``cts: u_pool.s0_buf[1]$_DFF_P_ joins buffer6``,
``... s1_buf[1] ... joins buffer4``); the step fails if a register stays
farther. The base outline of this trial and the grade had no such register,
and their DEFs did not change.

Reduced outline: 66,891 cells, 55.20% utilization, register skew 0.495 ns at
slow (latest ``u_pool.buffer[4].ingress_only.lanes[1]``) and 0.263 ns at
fast, gated mean 0.021 ns before the ungated at slow, worst clock pin slew at
typical 92.8 ps (``u_fb4.u_sram/A_CLK``), flow setup +1.654 ns
(``u_ingress.head[30]`` into ``u_ingress.wr_page[0]``). The gate farthest
from its registers' centre, ``clockgate$_251``, stands 300.4 um from it: it
gates seven ``u_seq.frm_pages`` bits at x = 800 to 830 um and
``u_seq.minislots[0]`` at x = 2,238 um, whose centre falls in the north
channel's regions.

Sign-off's groups on both outlines:

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Reduced
   * - Power on the workload at typical
     - 41.220 mW
     - 40.078 mW
   * - Registers, clock tree, SRAMs, combinational, clock gates
     - 18.286, 14.904, 3.434, 2.986, 1.610 mW
     - 18.328, 13.825, 3.434, 2.885, 1.605 mW
   * - Setup at slow
     - +1.277 ns
     - +1.324 ns (``u_ingress.head[30]`` into ``u_ingress.wr_page[0]``)
   * - Hold at fast, both modes
     - +0.124 ns
     - +0.128 ns
   * - clocks, electrical
     - pass
     - pass (clock slew 69.3 ps at typical over 11,054 register pins, port
       skew 0.136 ns)

A gate of synthesis drew 1.78 uW on the workload on average and an ungated
register 4.08 uW (base), so a gate pays for one bit up to a duty of 0.56, two
bits 0.78, four 0.89 and eight 0.95. The busiest gate, ``clockgate$_850``,
opened in 0.907 of the clocks with five bits, whose bound is 0.913.

The reach check then failed on the base outline: 1 of 67,219 standard cells,
the repair buffer ``rebuffer14996`` at (133.9, 839.2) um in the west band,
stood 204.2 um from the nearest group. The tree step's setup repair had put
it there after the reach groups were placed, where every sampled point of
free row area had been within 200 um. Counting a sampled point as uncovered
beyond 186.2 um instead (the reach less half a sample step and a row) asked
for 242 groups in the base outline and 103 in the reduced, and was dropped.
The ECO of the 106 MHz flows now moves a cell that lies beyond the reach
straight toward the nearest group until it is 10 um inside, legalizes it
with the other moved cells and stops if any cell is still beyond
(``reach: rebuffer14996 moved from (133.9, 839.2) to (119.7, 839.2) um``).

r27e: the busy list measured at 106 MHz
---------------------------------------

To take the busy list from the 106 MHz workload rather than the grade's,
the base outline was synthesized and laid out once more with no register
kept ungated as busy (``make BUSY=``, in folders of its own) and sign-off's
power group run on it. Synthesis then built 895 gates for 6,715 bits. On the
workload (40.884 mW in all) 13 gates opened above the duty at which their
bits pay, every one of them at 0.999 or 1.000: four for ``u_ingress.head``,
two for ``head_sel``, one or two each for the Chien-Forney stage registers
``data2``, ``data3``, ``err3``, ``flags2``, ``flags3``, ``inv2``, ``omg2``,
``pair2``, ``pair3``, ``root2`` and ``root3``, and one for the solver's
``step``, which are the grade's busy registers, and no other. These 13 gates
drew 67.6 uW, and the 96 registers behind them 436.4 uW against 438.8 uW
ungated in r27d, so the grade's list stands at 106 MHz. The trial's total,
0.34 mW under r27d's, comes from its own placement and tree, not from these
gates. The trial's layout was not kept.

r27f: the base outline's pins from the pin-order file
-----------------------------------------------------

``flow/compare_outlines.py`` on r27d's DEFs failed on 170 of the 187 west,
north and south pins: the base floorplan had placed its pins anew, and the
new netlist's placement moved them from where RTL freeze fixed them (for
example ``sym_valid`` at y = 1,226.40 um against 1,209.60 um in
``flow/pin_order.tsv``). The base outline now places every pin from the
pin-order file, as the reduced outline and the grade do. Release 1.1's base
layout, rebuilt from 1370170 in a folder of its own (SHA-256 a5cd6481...,
its release's), against the new base: ``compare_outlines: 0 pins moved of
208``.

Base: 48.83%, register skew 0.351 ns at slow, flow setup +1.888 ns
(``u_ingress.head[29]`` into ``u_ingress.chan[7].frame_end``); the tree
builder pushed ``u_pool.s0_buf[1]`` and ``u_pool.s1_buf[1]`` 823 and 728 um
out of the gap this time, and the r27d step returned them.

Reduced: 55.26%, but register skew 1.224 ns at slow (latest
``u_pool.pair1_west[10]`` at 3.866 ns against a mean of 2.804 ns). The
latest registers' clock path climbs through a chain of buffers that each
drive one buffer, placed alternately in the 20 um gap between the middle
channel's regions (x = 937 to 945 um) and in the west band (x = 132 to
147 um): three hops of about 800 um on one branch.

r27g: the gaps between the channel regions kept for the tree
------------------------------------------------------------

The tree's trunk gathers at the bank's centre, in the gaps between the west
and east channel regions, which the placer had filled (289 cells in the gap
column in r27f's reduced outline). The 106 MHz flows now hold the eight
gaps under placement blockages from the start of placement to the tree step.
Base: 48.76%, skew 0.464 ns, setup +1.982 ns; reduced: 55.31%, skew
1.207 ns, the tree builder reporting 810.2 ps of skew for its own tree
before any of the flow's edits (395.1 ps in the base outline). The west
channel's branch still hopped between the gap and the west band. Two more
changes tried on the reduced outline's tree step alone did not help: the
router's own tree repair, judged by skew (1,001.7 to 957.4 ps in two
rounds; its command stands in ``tools/README.rst``) and marking the regions as suggested during the
tree (the same tree).

r27h: delay chains beside their foot
------------------------------------

The tree builder pads an early branch with a chain of buffers that each
drive one buffer, and its legalizer had split one such chain between the
gap and the west band. The tree step now sets every buffer of such a chain
beside the buffer at the chain's foot and legalizes them (47 buffers in the
base outline, 74 in the reduced). The grade takes neither r27g's nor r27h's
change, and its routed DEF stayed release 1.3's.

.. list-table::
   :header-rows: 1

   * - Figure (``make measure``)
     - Base
     - Reduced
   * - Utilization
     - 48.74%
     - 55.14%
   * - Register skew at slow, earliest and latest
     - 0.513 ns, ``u_rs.u_syndrome.syndromes[187]`` at 2.623 ns,
       ``u_pool.buffer[0].capture[33]`` at 3.137 ns
     - 0.490 ns, ``u_ingress.head[17]`` at 2.878 ns,
       ``u_pool.buffer[3].capture[51]`` at 3.369 ns
   * - Gated registers' mean on the ungated, slow and fast
     - -0.054 and -0.022 ns
     - +0.017 and -0.003 ns
   * - Gates' lead at slow, enable setup at the gates
     - 0.179 to 0.801 ns, +2.048 ns
     - 0.197 to 0.867 ns, +2.175 ns
   * - Worst clock pin slew at typical
     - 89.8 ps, ``clockgate$_131/CLK``
     - 95.2 ps, ``clockgate$_406/CLK``
   * - Flow setup at slow
     - +1.759 ns, ``u_viterbi.in_const[0]`` into ``u_viterbi.ax_up[2]``
     - +1.883 ns, ``u_seq.dq_rd_ptr[0]`` into ``u_seq.desc_ready``
   * - Spare reach
     - every cell within 200 um
     - every cell within 200 um

The reduced outline's gates lead their registers by up to 0.867 ns, over
the 0.82 ns that synthesis was told from the earlier trials; every gate's
enable keeps +2.175 ns of setup at slow, so no enable lies inside the
difference, and the netlist was not synthesized again. This is the layout
of the release run r28 (``release_1_4.rst``).
