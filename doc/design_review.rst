Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and were given only the requirements and the plan. A second review of the plan
followed, from the same material. Each finding of the two reviews was worked
through a concrete case and fixed in the plan before the RTL was written. The
last column names the testbench run (``+test=NAME``) or the layout run that
covers the finding.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Eight channels complete their frames within one spreading interval.
       With whole buffers allocated per frame only two are free, and the
       despreader would have to hold about 10,200 symbols.
     - serious
     - The pool is 80 pages of 128 words, taken four spreading intervals at
       a time and returned at the end of the drain. An ingress write goes
       first on a shared buffer while the read-ahead queue covers the lost
       read, and a read whose read-ahead has run low goes first (p4).
     - ``aligned``
   * - R2
     - Seven channels park unfinished 255-byte codewords in the codeword
       buffer. With the codeword in correction and the bytes that arrive
       meanwhile, about 2,150 bytes are needed against 2,048.
     - serious
     - Unfinished codewords are parked in two reserved pages of the pool,
       32 words a channel. The codeword buffer keeps only the queue and the
       codewords in flight.
     - ``park``
   * - R3
     - At 128-QAM and T = 16 a 48-byte codeword behind a 255-byte one waits
       for the long one's read-out and reaches about 291 cycles of latency.
     - serious
     - Bytes queue in the codeword buffer ahead of the syndrome unit, which
       takes a codeword's last byte only when its first byte can leave
       within 150 cycles.
     - ``latency``
   * - R4
     - Two channels complete in the opposite order to the MAP processor's
       schedule. A single descriptor queue then pairs bursts with the wrong
       frame, or waits forever.
     - serious
     - The block requests each completed frame's descriptors by channel and
       frame number, the answer ends with an end-of-frame descriptor, and
       descriptors that do not match are discarded and counted.
     - ``order``
   * - R5
     - A burst resumed in its channel's next frame has lost its profile and
       up to seven bits of an unfinished byte.
     - serious
     - Context word 6 carries the burst's profile fields and index, word 7
       the packer residue. The table is read once per burst.
     - ``profile``
   * - R6
     - A core reset during or after an odd number of APB accesses leaves the
       toggle handshake unequal, so the core replays the last request into
       freshly reset logic.
     - serious
     - A four-phase handshake whose halves return to idle together. The pclk
       half ends an access with PSLVERR while the synchronized core-reset
       flag is set and never replays.
     - ``reset_core``, ``reset_apb``
   * - R7
     - After a core reset in mid-frame, or one repeated or lost symbol,
       counting K x 128 symbols closes every later frame on the wrong
       boundary.
     - serious
     - A frame closes on its K x 128th symbol, each spreading interval must
       hold exactly 128 symbols in order, and a channel that loses alignment
       drops symbols until its spreading-interval tag wraps to 0.
     - ``misframe``
   * - R8
     - Registering four buffers' 64-bit words and multiplexing at the
       channel mouth puts about 270 wires into a 100 um channel against
       238 Metal3 tracks.
     - serious
     - Buffer and 16-bit lane are selected inside each channel right after
       the capture flip-flops, so each channel carries 16 read bits east.
     - global route of the first placement, congestion picture (r13: no
       gcell edge over its capacity, 11 tracks over the router's adjusted
       capacity in the three channels together)
   * - m1
     - The context store is not reset, so a channel's first frame could
       restore stale words.
     - minor
     - A per-channel valid flag, cleared by reset, decides whether a frame
       restores a context.
     - ``misframe``
   * - m2
     - Two frames of one channel drained back to back could restore before
       the save is written.
     - minor
     - The restore waits for the save.
     - ``park``
   * - m3
     - A 64-bit profile entry written as two APB words could be read between
       them.
     - minor
     - The low half is staged and the entry written in one SRAM access.
     - ``registers``, ``profile``
   * - m4
     - After uncertainty, setup and OCV only about 2.5 ns of the west
       port's 3.3 ns remain from pin to flip-flop.
     - minor
     - The input registers stay within about 100 um of the west edge.
     - placed timing of the ``sym_*`` inputs
   * - m5
     - Address hold at the SRAMs reaches 1.4 ns at slow and 0.64 ns at fast,
       and an offset made of buffers about halves at fast.
     - minor
     - The SRAM clock offset is sized from both corners, with the slew at
       the SRAM clock pins held to about 0.2 ns.
     - hold at slow and fast on every SRAM input after the clock tree (r13,
       extracted: SRAM clocks 1.50 to 1.68 ns ahead of the registers' mean
       at slow, 0.52 to 0.68 ns at fast; sign-off hold met at both)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Survivors decided at every frame end inside a burst lose coding gain,
       and a model that follows the same rule hides it.
     - serious
     - The survivor registers are saved in a reserved pool page with the
       path metrics and restored with them, so a burst decodes exactly as
       if its frames had been drained back to back. The reference model
       decodes each burst as one sequence.
     - ``park``, ``profile``
   * - S2
     - After a core reset alone, the block's frame numbers restart while the
       MAP processor's do not, so descriptors either describe another frame
       or are all discarded and the drain stops.
     - serious
     - The frame count advances at every tag wrap, dropped frames included,
       and a ``CHAN_CFG`` write loads it, so the MAP processor can set each
       channel's frame number after a core reset.
     - ``misframe``
   * - S3
     - Pages of a rejected frame are never returned. Two rejected frames
       leave too few pages for eight aligned channels, and the block hangs.
     - serious
     - A rejected frame returns its pages at once.
     - ``aligned``
   * - S4
     - A channel's frame is dropped between the two frames of a spanning
       burst, and the next frame restores the old burst's context into a new
       burst.
     - serious
     - The context carries the frame number of its save and is restored only
       into the next frame. Otherwise the old burst is ended with one
       uncorrectable byte and the frame decodes from its own descriptors.
     - ``misframe``
   * - S5
     - A core reset of one to three cycles during an APB write lets the write
       happen after the APB side answered PSLVERR, or a completed request run
       twice.
     - serious
     - The core holds its reset flag until the pclk half acknowledges it, and
       takes no request until the flag is clear and it has seen the request
       low.
     - ``reset_core``

After RTL freeze
----------------

The case below was found after the RTL was frozen. It is answered in the
interface description, and the RTL is unchanged.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - A ``CHAN_CFG`` write that sets frame number F loads the frame count in
       the cycle in which a tag wrap opens the channel's next frame. The frame
       opened is requested with the old count plus 1 and only the frame after
       it with F + 1, while the specification (Framing at ingress) gives
       F + 1 to the next frame opened and the interface description did not
       state the outcome.
     - minor
     - The interface description (Shared resources) states the outcome, and
       that the write's enable, K and Cm already apply to the frame opened.
       The RTL is unchanged.
     - ``misframe``, second case ``collision``

Release 1.1 and the 125 MHz grade
---------------------------------

The findings below were raised on release 1.1 and on the plan of the
125 MHz grade. Their fixes are in the grade's flow and constraints; the
106 MHz layouts are unchanged.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - r1
     - The west inputs' pin registers and the ``sym_ready`` flip-flop of
       release 1.1's base layout stand at the bank's north-west corner, 696
       to 1,534 um from their pins (``in_q[0]`` at (556, 2,056) um, its pin
       at y = 1,203 um), fed by ``sg13g2_buf_1`` input buffers that drive
       169 fF with a 1.07 ns edge at slow. The plan puts them in the west
       band.
     - moderate
     - The grade places them in a region 30 um wide against the west edge
       over the pins' span. The specification (The 125 MHz grade, West pin
       registers) gives their place in each layout.
     - r24, ``flow/check_floorplan.py``
   * - r2
     - The constraints set no transition limit on data nets, so repair keeps
       Liberty's 2.507 ns. Release 1.1's worst setup path has an
       ``sg13g2_nand4_1`` driving 67 fF with a 1.22 ns edge.
     - moderate
     - The grade's constraints hold every net to 0.64 ns, with the reason in
       the specification (Transition limit). The flow now sees the nets that
       ties and the scan enable drive and the true cut resistances, which
       took sign-off's pins over the limit from 1,023 to 0 in the trials.
     - r23a to r23e, r24 (electrical)
   * - r3
     - Sign-off's clocks check counts register clock pins only: 54.2 ps in
       release 1.1's base layout, while ``u_fb6.u_sram/A_CLK`` has 65.3 ps
       by ``make measure``.
     - minor
     - The README gives the worst slew over every clock pin, macros
       included, with the run that gave it, for release 1.1 too.
     - ``make measure`` on r22, r22r and r24
   * - g1
     - A synthesis at 8.0 ns could grow the netlist past what the fixed die
       holds at a routable density.
     - moderate
     - The grade's synthesis gives 65,106 cells against 65,105 at 9.43 ns,
       and the grade's layout fills 50.68% of the core (the size check
       allows 99,000 cells).
     - r24 (size, ``make measure-125``)
   * - g2
     - The setup reserve of 0.40 ns must cover a one-gate metal fix from a
       spare group.
     - moderate
     - The specification (Setup reserve) works the cost out for each spare
       kind from the Liberty and the wire. The reserve covers an inverter,
       buffer or NAND2 anywhere in the spare grid and on the grade's worst
       paths, 188 um from a group, and every kind within 80 um of one. It
       does not cover a NOR2, MUX2 or XOR2 at the grid's far points, nor any
       fix in the west band or the channels, which have no group. This stays
       open.
     - r24 (setup), ``flow/spare_fix_cost.py``
   * - g3
     - At 8.0 ns the 1024x64 reads meet setup only while the SRAM clocks lead
       the registers' mean arrival.
     - serious
     - The tree keeps each SRAM at least 0.8 ns ahead at slow and 0.4 ns at
       fast. The floorplan note lists each SRAM's lead and its worst read and
       write paths.
     - r24 (setup), ``make measure-125``

Release 1.2 and the power recovery of the grade
-----------------------------------------------

The findings below were raised on release 1.2 and on the plan of the
grade's power recovery. Their fixes are in the grade's synthesis and flow;
the 106 MHz layouts are unchanged.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - q1
     - Almost no register is clock gated: 14 gates, all in the rtl, for
       10,881 registers, and 49.3 of 79.1 mW in flip-flops (release 1.2).
     - serious
     - The grade's synthesis turns the registers' enables into
       ``sg13g2_slgcp_1`` gates, two to eight bits each (specification, The
       125 MHz grade, Clock gating).
     - r26 (power: 48.07 mW against 79.06 mW in r24), ``make gating-report``
   * - q2
     - No spare group stands in the west band or the channels: 12,495 of
       91,848 cells farther than 200 um from a group, the farthest point
       1,962 um away.
     - moderate
     - Groups are added where a cell or a point of free row area lies
       farther than 200 um from one, in the channels as members of their
       strips' regions (specification, Spare reach).
     - r26, ``flow/spare_fix_cost.py --reach 200``: 0 of 80,423 cells farther than 200 um from a group
   * - q3
     - The worst setup path of 1.2 captured 0.28 ns early behind the rtl
       gate ``u_viterbi.surv_store[8].u_gate``.
     - moderate
     - The tree builder balances every gate's registers against the
       ungated ones; ``make measure-125`` reports the gated and ungated
       registers' arrivals and the five worst paths' launch and capture
       clocks, and the grade's repair aims at 0.55 ns of setup since the
       trials' worst paths still moved by 0.35 ns of skew and OCV (r25e).
     - r26 (setup +0.515 ns), ``make measure-125``: the five worst paths with their clocks
   * - p1
     - The gate cell is not to be used by the kit's flow: synthesis stops on
       it or gates nothing, and an unnamed choice could take
       ``sg13g2_lgcp_1``, which has no test enable.
     - serious
     - The grade's synthesis and layout settings free ``sg13g2_slgcp_1`` by
       name and no other gate; every gate's test enable is tied to the scan
       enable tree at the scan step.
     - r26: ``flow/check_gate_enables.py`` (897 gates on the tree), ``make scan-sim-125``, both 106 MHz DEFs equal to release 1.1's
   * - p2
     - Registers behind a gate are clocked a gate's delay late or early, and
       scan links from ungated into gated registers are bare wires that a
       repair in ``func`` alone never sees.
     - serious
     - The tree balances gated against ungated registers, synthesis is told
       the gates' lead (730 ps), and hold is repaired a second time with
       ``scan_en`` held at 1.
     - r26: hold +0.120 ns at fast in ``func`` and ``shift``; gated registers' mean 0.051 ns before the ungated at slow (``make measure-125``)
   * - p4
     - Gates for channel registers outside the channels' regions would stand
       up to 800 um from their registers.
     - moderate
     - No register of the channels' regions loads through an enable (they
       are the frame buffers' input, capture and merge registers, loaded in
       every clock), so synthesis puts no gate there: in r25g each of the
       897 gates drives only registers outside the regions. Should one serve
       a region, it joins it with its registers at the scan step, by the
       flow's rule for a region's private logic. A group of the scan enable
       tree now keeps to one region, since a leaf over two regions stood at
       the channel's mouth (r25f).
     - r25g (a query of the routed database), r26 (``make measure-125``: 16.7 um from a gate to its registers' centre on average)
   * - p5
     - Spare groups at the channels' mouths only leave registers in
       mid-channel about 800 um from a group.
     - moderate
     - Groups stand inside the channels' strips as members of their regions,
       where the region keeps four times a group's area free.
     - r26: 22 groups inside the channels' strips

Release 1.3 and the power recovery of the 106 MHz outlines
----------------------------------------------------------

The findings below were raised on release 1.3 (u1 to u4) and on the plan of
the 106 MHz outlines' power recovery (w1 to w5). Their fixes are in the
106 MHz synthesis and flow and in the documents; the grade's routed DEF
stays release 1.3's byte for byte.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - u1
     - The grade's register skew at slow rose from 0.495 ns (r24) to
       0.716 ns (r26), and its worst path lost 0.265 ns to it:
       ``u_seq.dq_rd_ptr[1]``, behind a gate, launched at 2.537 ns and the
       ungated ``u_seq.desc_ready`` captured at 2.272 ns.
     - moderate
     - The 106 MHz outlines are held to 1.1's skew plus 0.1 ns (0.592 and
       0.624 ns); ``make measure`` names the earliest and latest registers.
       A reduced trial at 0.700 ns (r27c) was traced to two registers that
       the tree builder pushed 734 and 806 um out of the gap between the
       channel regions; they now return to their placed site as members of
       the nearest region (r27d).
     - r28 and r28r (``make measure``): register skew at slow 0.513 and 0.490 ns, with the earliest and latest registers
   * - u2
     - 655 enable registers keep their multiplexer in the grade without a
       reason that synthesis reports, 448 of them
       ``u_ingress.chan[*].pages``.
     - moderate
     - Looked for in synthesis' reports and manual; no cause and no
       setting that gates them was found, so they stay ungated in both
       netlists and an open item (specification, Clock gating).
     - r28 (``make gating-report``): 655 with their multiplexer, 448 of them the page registers
   * - u3
     - The clock tree is the second largest class of the grade's power
       (16.9 of 48.1 mW) and nobody reports it by level.
     - minor
     - ``flow/power_breakdown.py`` gives the tree's buffers and gates by
       level with their power on both 106 MHz outlines.
     - r28 and r28r (``flow/power_breakdown.py``): the tree's buffers and gates by level
   * - u4
     - The README said that the grade's rtl check proved every register
       (r24); on 1.3's grade it notes that ``u_seq.s_lk[7]`` rests on
       20,000 random cycles.
     - minor
     - The README gives each layout's state of the proof from its release
       run.
     - r28 and r28r: ``u_seq.s_lk[7]`` on 20,000 random cycles, as in r26 (README, Open items)
   * - w1
     - Reach groups searched by each outline on its own give different
       counts and names, and the reduced outline's frozen check fails.
     - serious
     - Both outlines carry the grid's 107 groups and 64 reach groups under
       the same names; each places the 64 with its own search, puts any it
       does not need at the places farthest from a group, and stops if it
       would need more. The ECO moves a cell that later repair left beyond
       200 um within it (r27d: one buffer at 204.2 um).
     - r28r: frozen passed; ``flow/spare_fix_cost.py --reach 200``: 0 of 66,434 and 0 of 66,101 cells farther than 200 um
   * - w2
     - 1.1's strip rule, taken from a layout without spares or hold
       buffers, lands near 54.9% on a final layout.
     - moderate
     - The strip is sized from a trial of the reduced outline's own final
       area (r27b, 4,280,406 um2) aimed at 55.25%: 914 sites (specification,
       Floorplan).
     - r28r: 55.14% (sign-off's goals, 55.0 to 55.5%)
   * - w3
     - The grade's tie correction would add 0.9 points and take the base
       over 49.5%.
     - moderate
     - The 106 MHz flows take the cut resistances and the fast reference
       register only; ties stay as released.
     - r28: 48.74% (sign-off's goals, 48.5 to 49.5%)
   * - w4
     - A synthesis fix for the page registers in the shared script would
       change the grade's netlist and routed DEF.
     - moderate
     - No such fix was made (u2); every 106 MHz setting is passed by the
       106 MHz Makefile variables or guarded by the level, and the grade's
       routed DEF was compared with release 1.3's after every change to a
       shared script.
     - release run: the grade's routed DEF rebuilt, SHA-256 7c59ca8e... as release 1.3's
   * - w5
     - Spare flip-flops taken off ``clk`` for power are unclocked registers
       to sign-off and fail both outlines.
     - moderate
     - They stay on ``clk``; the power breakdown gives their share.
     - r28 and r28r: SIGNOFF PASS; the spares' share 1.47 mW of 40.3 mW (base)

Release 1.5 and the RTL repairs
-------------------------------

The findings below were raised on release 1.4 by running cases at the ports
against the requirements and the documents. Each is mended in the RTL, and
each has a case of its own that failed before the mend. All three levels are
laid out again from the new netlist.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - p1
     - A burst saved at a frame end is restored by a frame whose number is
       the saved one plus 1 modulo 16. Sixteen rejected frames later, or a
       disable of sixteen frame periods, the next whole frame takes the
       saved burst's end as its own mini-slots, and its last codeword leaves
       as good data.
     - serious
     - Ingress keeps a loss flag for each channel, set by a rejected frame
       or a cleared enable and carried with each completed frame. A saved
       burst is restored only when the flag is clear, and is otherwise
       dropped with the lost-burst byte.
     - ``misframe``, cases ``sixteen``, ``queued`` and ``disable``
   * - p2
     - A burst whose one codeword left within its first frame, followed by a
       rejected frame, gets a second ``out_burst_end`` (the lost-burst byte)
       and ``ctx_drop``. A burst too short for any codeword gets one too.
     - moderate
     - The context store records at the save whether a codeword of the burst
       is unfinished or still to come, and only such a burst gets the
       lost-burst byte.
     - ``misframe``, case ``ended``
   * - p3
     - The solver aligned its window and computed the evaluator in 49 cycles
       after its 2T x 3, for every codeword, so frames of short codewords
       drained in 5,160 to 9,576 cycles.
     - serious
     - The evaluator comes out of the same recursion as the locator, and
       the syndromes enter scaled, so a codeword holds the solver for
       2T x 3 + 1 cycles and the search takes both polynomials at once.
     - ``latency``, cases ``pace``, ``pace_t1`` and ``pace_t4``
   * - p4
     - An interval's 128 codes sent in 128 consecutive cycles by each
       channel, at 41 Msym/s in all, stopped the reader behind ingress
       writes into the buffer it read: drains of 4,466 to 4,966 cycles.
     - serious
     - A read whose read-ahead has run low goes before the write, which is
       held for one cycle while ``sym_ready`` falls for one cycle, never two
       in a row.
     - ``corners``, case ``ingress``
   * - p5
     - The sequencer's boundary assertion counted cycles in which the decoder
       or the east port held the reader, and stopped the simulation on a
       frame of 22 short bursts.
     - moderate
     - The assertion counts only the cycles that the sequencer causes, and
       only where the next header was queued at the burst's last symbol.
     - ``order`` and ``backpressure``, case ``boundary``
   * - p6
     - An APB write taken while the core-reset flag was already up, or met
       by a second short reset while the first one's acknowledge was still
       high, was performed after the reset and ended with OKAY.
     - serious
     - The core half sets a phase bit opposite to the acknowledge in each
       reset cycle and clears the flag only when that phase returns. The
       pclk half refuses every access that sees the flag or the core-reset
       level before its request goes out.
     - ``reset_core``, sweeps of ``reset_access``
   * - p7
     - A ``PROFILE_LO`` write reaching the core in the first cycle of a core
       reset loaded the staged half, and its access ended with PSLVERR.
     - minor
     - The staging register waits for the reset to end, as every other
       register's write does.
     - ``reset_core``

Release 1.6 and two further RTL repairs
---------------------------------------

The findings below were raised on release 1.5 by running cases at the ports
against the requirements and the documents. Both are mended in the RTL, each
has a case that failed before the mend, and all three levels are laid out
again from the new netlist.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - p8
     - With ``out_ready`` low, the search held the last positions of one
       codeword in its stages while the next was handed over, and tested
       them with the new codeword's T. A T = 0 codeword, searched with the
       stale locator of the codeword before it, then left flagged
       uncorrectable, and a byte could take a stale error value.
     - serious
     - Each position carries its codeword's roots-allowed bit from its issue
       through the stages.
     - ``backpressure``, case ``stalled``
   * - p9
     - A frame period whose first spreading interval was lost opened no
       frame, so its loss was not recorded, and the next frame, numbered one
       on from the save, restored the saved burst and delivered its own
       mini-slots as the burst's end.
     - serious
     - Every symbol of the channel that ingress drops in hunt sets the
       channel's loss flag, as a rejected frame and a cleared enable do.
     - ``misframe``, case ``hunt``
