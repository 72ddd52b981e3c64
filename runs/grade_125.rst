The 125 MHz grade: trials r23a to r23e
======================================

The grade lays the frozen RTL out again on the base die at a core clock of
8.0 ns (specification, The 125 MHz grade). Each trial below was judged by
sign-off's timing groups (``signoff run signoff/scdma_fec_125.toml --only
timing,clocks``) on the routed and ECO'd database, r23e by a complete
sign-off. The synthesis at 8.0 ns gave 65,119 cells in its log (65,106 by
sign-off's count) against 65,118 (65,105) at 9.43 ns, so the netlist did not
grow. Its estimate missed the clock by 0.02 ns at the frame buffers' read
capture, which the SRAM clock lead covers after the tree.

The paths expected from release 1.1's sign-off, shifted by 1.43 ns, and
what the trials found at the slow corner:

.. list-table::
   :header-rows: 1

   * - Path class
     - Expected
     - r23a
     - r23e
   * - Viterbi path metrics into the sequencer's context words
       (``u_viterbi.pm`` to ``u_seq.mv_entry``)
     - about -0.18 ns
     - +1.029 ns
     - +0.995 ns
   * - Viterbi pipeline registers (``br_first`` and ``pm`` into the
       survivor store)
     - about 0
     - +0.790 ns
     - +0.648 ns
   * - West inputs into their pin registers
     - about +0.78 ns
     - +0.357 ns
     - +1.120 ns
   * - Add-compare-select loop (``u_viterbi.pm`` to itself)
     - about +0.71 ns
     - not among the worst
     - +1.521 ns
   * - 1024x64 reads into the capture registers
     - about +1.1 ns
     - +0.758 ns
     - +0.761 ns

The path metrics into the context words came out far better than expected,
since the grade's repair sees the 0.64 ns transition limit and sizes the
weak drivers on that path (release 1.1 had an ``sg13g2_nand4_1`` driving
67 fF with a 1.22 ns edge there).

r23a: the grade's constraints and the west pin region
-----------------------------------------------------

The flow was the base outline's, with the grade's constraints and netlist and
the 33 west pin registers in a region 30 um wide against the west edge.

::

    FAIL  electrical   13 of 19 items passed
      fail slew/func/slow_1p08V_125C: 1023 pins over; worst rebuffer14549/A 1.8 ns (at most 0.64),
           u_pool.buffer[1].capture[20]$_DFF_P_/RESET_B 1.696 ns (at most 0.64)
    figures: setup_slack_ns=0.35689 hold_slack_ns=0.11608

Of the 1,023 pins over the limit at slow, 958 lay on trees of inverters and
buffers behind tie cells, the reset pins of flip-flops without reset, which
the placer's timing-driven repair had buffered. 48 lay on the scan enable
tree, 9 on clock nets (the clock port's net into the SRAM branch drivers,
0.72 and 0.79 ns, and one tree net at 0.76 ns) and 8 on data nets across the
channels. The flow's timer gives no slew on a net behind a tie or on the
case-held scan enable, so its repair had left them.

The worst setup path was ``sym_q[3]`` into ``u_ingress.in_q[3]``: 5.20 ns of
input delay, the port buffer, then 12 hold buffers worth 1.42 ns at slow,
+0.357 ns. The west inputs' hold slack at fast was +0.41 ns and more,
about 0.3 ns over the repair margin. In a session with both corners loaded,
the reference register of sign-off's port-budget script is the one nearest
the mean at both corners together; at fast it clocked 0.15 ns earlier than the register that
sign-off picks with the fast corner alone, so hold repair padded every input
path by that much.

r23b: ties, scan enable, clock port and the fast reference
----------------------------------------------------------

Tie nets were held out of the placer's buffering, so that repair gave each
reset pin a tie nearby, the scan enable tree got ``sg13g2_buf_16`` above its
leaves, the clock port an ``sg13g2_buf_16`` of its own beside the pin, clock
drivers whose nets were over 85% of the limit were sized up, and the flow read
the port budgets with the reference register chosen at the fast corner.

::

    FAIL  electrical   15 of 19 items passed
      fail slew/func/slow_1p08V_125C: 18 pins over; worst _071334_/A2 0.8814 ns (at most 0.64)
    figures: setup_slack_ns=0.86407 hold_slack_ns=0.066532

Eleven of the 18 pins were on the scan enable leaves (``sg13g2_buf_4``
driving eight scan enables along a capture strip), and seven on data nets of
about 1,650 um across the bank, such as ``net1933`` from
``rebuffer1933`` (x = 142 um) to ``_071334_/A2`` (x = 1,789 um). The flow
read 0.38 ns on it and sign-off 0.88 ns. Sign-off's extraction gave the net
2,836 ohm, the flow's 986 ohm at the same capacitance: the database holds
each cut layer at a tenth of the technology LEF's resistance (2 ohm for Via1
to Via4), and sign-off applies the LEF's 20 ohm. The hold miss of
+0.067 ns, from ``scan_in[4]``, came from the same underestimate.

r23c: cut resistances as the LEF gives them
-------------------------------------------

The grade's stages set the cut layers to the LEF's values before any timing,
and the scan enable leaves became ``sg13g2_buf_8``. The ECO then stopped in
legalization: three buffers in a channel's regions, sized up by
repair for the now visible slews, no longer fitted their strips. Such a cell
now leaves its region and is placed beside it, and a repair buffer that
lies inside a region's box joins that region, so that a net across a channel
keeps its repeaters where repair put them (1,107 joined at placement).

r23d
----

::

    PASS  electrical   19 of 19 items passed
    figures: setup_slack_ns=0.66946 hold_slack_ns=0.12035
    slew/func/typ_1p20V_25C: 142.36 ps (at most 150), u_pool.s0_buf[1]$_DFF_P_/CLK

Every pin was within 0.64 ns (the worst 0.620 ns at
``scan_en_buffer_1_53/A``), but the clock pin slew at typical was 142.4 ps,
over the 135 ps kept. The leaf ``clkbuf_leaf_342_clk`` had joined the region
``buffer6`` at its six registers there, and its two other registers,
``u_pool.s0_buf[1]`` and ``s1_buf[1]``, stood 720 um away. With the true cut
resistances the long wire now showed.

r23e: a leaf of its own for far registers
-----------------------------------------

A leaf that joins a region now splits off a leaf of the same cell, on the
same parent net, for its registers more than 100 um from it (7 leaves split).
The complete sign-off of this layout, built from the working copy of
3aa7bee, passed every check but record, which had no row yet for
``scdma_fec_125``. Its routed DEF is the one the release run built
(SHA-256 ``ad961339...``), so its figures are those of r24 below.
