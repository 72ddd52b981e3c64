Runs
====

One row for each run that decided something. Slack is at the slow corner
(1.08 V, 125 C) with 5% OCV and 0.3 ns setup uncertainty; before the clock
tree it is taken with ideal clocks. Area is the placer's design area (cells
and macros). Each record under this folder gives the paths, the diagnosis and
the fix.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
   * - r01 first synthesis, E = 11
     - e030da3
     - synthesis
     - +0.18 (estimate)
     - 0
     - not timed
     - not run
     - not run
     - 3,937,828 (60,673 cells)
   * - r02 first placement
     - working copy before ef40877
     - global route, failed
     - +0.196
     - 0
     - -0.688 (before the tree)
     - congestion, 1,297 nets across the middle channel
     - not run
     - 4,194,895
   * - r03 whole ingress in a west band
     - not kept
     - placement
     - -7.882
     - -649.5
     - not taken
     - not run
     - not run
     - 4,241,955
   * - r04 capture registers in strips, west band fenced
     - not kept
     - placement
     - -1.952
     - -6.35
     - not taken
     - not run
     - not run
     - 4,235,610
   * - r05 macro inputs registered, strips without the band
     - 11e9eaa
     - placement
     - +0.024
     - 0
     - not taken
     - not run
     - not run
     - 4,233,576
   * - r06 column merge, capture anywhere in its strip
     - not kept
     - placement
     - -0.634
     - -0.98
     - not taken
     - not run
     - not run
     - 4,279,444
   * - r07 capture flops under their pins
     - d38385e
     - placement
     - +0.728
     - 0
     - not taken
     - not run
     - not run
     - 4,272,885

   * - r08 channel regions absorb their private gates, region-ordered scan
     - 115e89f
     - detailed route
     - +0.000 or better (router's report)
     - 0
     - met (router's report)
     - above adjusted capacity on 6,688 gcell edges, all with free tracks
     - 0
     - 4,307,861
   * - r09 RTL writes by constant index, clock buffers renamed
     - 0500d76
     - GDS
     - +0.399
     - 0
     - +0.047
     - above adjusted capacity on 6,278 gcell edges, all with free tracks
     - 0
     - 4,310,307

   * - r10 output flags reset (the landing RTL)
     - 7d8a4e5
     - GDS, sign-off timing group
     - -0.660 (sign-off), +0.934 (router), -0.063 (placed)
     - -0.66 (sign-off), -0.109 (placed)
     - -0.022 (sign-off, fast corner)
     - above adjusted capacity on some gcell edges, all with free tracks
     - 0
     - 4,301,068

   * - r11 region buffers and clock leaves in their regions
     - working copy before 81e07f2
     - GDS, sign-off timing group
     - +1.521 (sign-off), +1.416 (router), 0 (placed)
     - 0
     - -0.026 (sign-off, fast corner)
     - some gcell edges above adjusted capacity, all with free tracks
     - 0
     - 4,294,596
   * - r12 port buffers and local ties
     - 81e07f2
     - GDS, sign-off timing group
     - +1.373 (sign-off), +1.198 (router), 0 (placed)
     - 0
     - -0.018 (sign-off, fast corner)
     - some gcell edges above adjusted capacity, all with free tracks
     - 0
     - 4,293,250

   * - r12e the ECO stage on r12's routed database
     - working copy before eaec4f0
     - ECO, sign-off timing group
     - +1.373 (sign-off)
     - 0
     - +0.027 (sign-off, fast corner)
     - as r12
     - 0
     - 4,293,453
   * - r13a frozen outline, platform cell and macro views
     - working copy before eaec4f0
     - ECO
     - 0 (router's extraction)
     - 0
     - not taken at sign-off
     - first global route 1,800 tracks above adjusted capacity on 1,026 gcell
       edges, all with free tracks
     - 0
     - 4,299,970
   * - r13 frozen outline, platform cell views, kit macro views, ECO
     - eaec4f0
     - GDS, sign-off timing group
     - +0.612 (sign-off)
     - 0
     - +0.058 (sign-off, fast corner)
     - first global route 14 tracks above adjusted capacity on 13 gcell edges,
       all with free tracks
     - 0
     - 4,289,540
   * - r14 die at the origin
     - de4323c
     - GDS, complete sign-off run until stopped
     - +1.209 (sign-off)
     - 0
     - +0.066 (sign-off, fast corner)
     - first global route 14 tracks above adjusted capacity on 14 gcell edges,
       all with free tracks
     - 0 (router)
     - 4,292,698
   * - r15 no logic rebuilt by repair
     - working copy before 2da2ff7
     - GDS, sign-off timing group
     - met (sign-off)
     - 0
     - met (sign-off)
     - 111 tracks above adjusted capacity on 101 gcell edges, all with free
       tracks
     - 0 (router)
     - not taken
   * - r16, r17 electrical margins, long-wire buffers out of regions
     - working copy before a9e3232
     - GDS, sign-off timing group
     - met (sign-off)
     - 0
     - met (sign-off)
     - 18 tracks above adjusted capacity on 16 and 14 gcell edges, all with
       free tracks
     - 0 (router)
     - not taken
   * - r18 read data nets without buffers
     - a9e3232
     - GDS, sign-off timing group
     - +0.947 (sign-off)
     - 0
     - +0.072 (sign-off, fast corner)
     - first global route 10 tracks above adjusted capacity on 9 gcell edges,
       all with free tracks
     - 0 (router)
     - 4,295,625
   * - r18r reduced outline, 863 sites narrower
     - 01e49cf
     - GDS, sign-off timing, frozen and layout groups
     - +1.241 (sign-off)
     - 0
     - +0.113 (sign-off, fast corner)
     - first global route 660 tracks above adjusted capacity on 395 gcell
       edges, all with free tracks
     - 0 (router)
     - 4,297,254

   * - r18, r18r sign-off in parts, stand-ins for the decks
     - 40e4d8a (layouts of 035991d)
     - sign-off, every check but drc and lvs (27 and 28 pass); decks did
       not end
     - +0.947 and +1.241 (sign-off)
     - 0
     - +0.072 and +0.113 (sign-off, fast corner)
     - as r18 and r18r
     - sign-off: not ended; kit deck on r18: 29 of 32 tables, 0 markers,
       offgrid 36,864 inside the kit's SRAMs; GDS against DEF equal on both
     - 4,295,625 and 4,297,254
   * - r19 r18's routed database streamed with each SRAM's shipped tree
     - e41f9f9
     - drc and lvs alone, each with its own ``--out``
     - as r18
     - 0
     - as r18
     - as r18
     - sign-off drc PASS (0 violations) in 2,420 s, lvs PASS in 1,973 s
     - 4,295,625
   * - first release run, both outlines from a clean clone
     - 937e9a8
     - complete sign-off of each outline, ``--record``
     - +0.947 and +1.241 (sign-off)
     - 0
     - +0.072 and +0.113 (sign-off, fast corner)
     - as r18 and r18r
     - base: SIGNOFF PASS; reduced: drc FAIL, rule M1.e, 2 markers on net13496
       0.18 um under u_profile
     - 4,295,625 and 4,297,254
   * - r20, r20r release run of 1.0: the ECO keeps Metal1 0.22 um from the
       macros
     - 1296112
     - complete sign-off of each outline, ``--record``
     - +0.947 and +1.241 (sign-off)
     - 0
     - +0.072 and +0.113 (sign-off, fast corner)
     - 9 and 395 gcell edges above adjusted capacity at the first global
       route, all with free tracks
     - SIGNOFF PASS on both, and with ``--release``: drc 0 violations, lvs 0
       faults, router 0
     - 4,295,625 and 4,297,254
   * - r21a to r21f, trials of 1.1: spares, hold margin 0.12 ns, Metal1
       strips at routing, clock tree settings (r21e: leaves join their
       registers' region)
     - working copy before 1370170
     - ECO database of both outlines; sign-off in parts on r21a and r21e
     - r21a +0.885 (sign-off, base)
     - 0
     - r21a +0.118, r21e +0.121 and +0.127 (sign-off, fast corner)
     - not taken
     - router 0; 0 nets with Metal1 within 0.22 um of a macro after routing
     - r21e 4,320,969 and 4,310,779 (spares included)
   * - r22, r22r release run of 1.1: spares, leaves in their registers'
       regions, hold margin 0.12 ns, Metal1 kept from the macros at routing
     - 1370170
     - complete sign-off of each outline, ``--record``
     - +1.254 and +1.122 (sign-off)
     - 0
     - +0.120 and +0.127 (sign-off, fast corner)
     - 5 and 12 gcell edges above adjusted capacity at the first global
       route, all with free tracks
     - SIGNOFF PASS on both: drc 0 violations, lvs 0 faults, router 0
     - 4,320,969 and 4,310,779 (spares included)
   * - r23a to r23e, trials of the 125 MHz grade: its constraints and
       netlist, the west pin region (r23a); ties, scan enable, clock port
       and the fast reference register (r23b); cut resistances and channel
       repeaters (r23c, r23d); far registers on a leaf of their own (r23e)
     - working copy before dd2f61b to 3aa7bee
     - ECO database; sign-off's timing groups on r23a, r23b and r23d, the
       complete sign-off on r23e
     - r23a +0.357, r23b +0.864, r23d +0.669, r23e +0.648 (sign-off)
     - 0
     - r23a +0.116, r23b +0.067, r23d +0.120, r23e +0.123 (sign-off, fast
       corner)
     - not taken
     - r23a 1,023 pins over the 0.64 ns transition limit, r23b 18, r23d and
       r23e 0; r23e drc 0 violations, lvs 0 faults
     - r23a 4,385,900, r23d 4,448,849, r23e 4,447,699 (spares included)
   * - r24 release run of 1.2: the 125 MHz grade
     - a1bd670
     - complete sign-off with ``--record``, then ``--release``
     - +0.648 (sign-off)
     - 0
     - +0.123 (sign-off, fast corner), +0.350 at slow
     - 5 gcell edges above adjusted capacity at the first global route,
       by 5 tracks, none in the channels
     - SIGNOFF PASS, 29 checks: drc 0 violations, lvs 0 faults, router 0
     - 4,447,699 (spares included)
   * - r25a to r25i, trials of the grade's power recovery: clock gates in
       synthesis (r25a); busy registers ungated, spare groups for reach
       (r25b); scan enable groups held to 600 um (r25c); the gates' lead in
       synthesis, tree buffers at their loads' centre (r25d); repair of the
       tree's top, spares for free area (r25e); setup repair aimed at
       0.55 ns (r25f); scan enable groups kept to regions (r25g); no first
       stage before a lockup latch (r25h); the tree repaired again in the
       ECO (r25i)
     - working copy before 318a3d6 to 0a40bb3
     - ECO database; sign-off's ``slack``, ``clocks``, ``electrical`` and
       ``power`` groups on r25a to r25g, ``crossings``, ``slack``,
       ``clocks`` and ``electrical`` on r25h and r25i
     - r25a +0.654, r25b +0.798, r25c +0.555, r25d +0.687, r25e +0.341,
       r25f +0.599, r25g +0.561, r25i +0.515 (sign-off)
     - 0
     - r25a +0.118 to r25g +0.123, r25i +0.120 (sign-off, fast corner, both
       modes)
     - r25i as r26
     - r25a to r25d and r25f to r25h failed electrical (a clock fanout of 9
       in r25a, scan enable pins over 0.64 ns in the others); r25e to r25i
       power 47.728 to 48.732 mW against 79.065 in r24
     - r25i 4,415,058 (spares included)
   * - r26a first release run of 1.3
     - 0be4130
     - complete sign-off with ``--record``, stopped at the crossings
       check
     - +0.561 (sign-off, the same figures as r25g)
     - 0
     - +0.123 (sign-off, fast corner)
     - not taken
     - crossings failed: the APB reset synchronizer's first stage fed a
       lockup latch (``runs/release_1_3.rst``)
     - not taken
   * - r26 release run of 1.3: the 125 MHz grade with clock gates
     - 0a40bb3
     - complete sign-off with ``--record``, then ``--release``
     - +0.515 (sign-off)
     - 0
     - +0.120 (sign-off, fast corner, both modes), +0.289 at slow
     - 7 gcell edges above adjusted capacity at the first global route,
       by 8 tracks, 6 of them in the south channel, all with free tracks
     - SIGNOFF PASS, 29 checks: drc 0 violations, lvs 0 faults, router 0; 48.074 mW
     - 4,415,058 (spares included)
   * - r27a to r27h, trials of the 106 MHz outlines' power recovery: clock
       gates in the 106 MHz synthesis (r27a); 1.1's strip (r27b); 914 sites
       (r27c); pushed registers back as region members (r27d); the busy list
       at 106 MHz (r27e); the base pins from the pin-order file (r27f); the
       gaps between the channel regions kept for the tree (r27g); delay
       chains beside their foot (r27h)
     - worktree of d0fe229 to 4508dd7
     - ECO database of both outlines; sign-off's slack, clocks, electrical
       and power on r27d, power alone on r27e
     - r27d +1.277 and +1.324 (sign-off); r27h +1.759 and +1.883 (flow)
     - 0
     - r27d +0.124 and +0.128 (sign-off, fast corner)
     - not taken
     - r27d 41.220 and 40.078 mW; register skew r27c 0.700, r27f 1.224,
       r27h 0.513 and 0.490 ns
     - r27h 4,277,182 and 4,272,123 (spares included)
   * - r28, r28r release run of 1.4: both 106 MHz outlines with clock gates
       and spare reach
     - 6e07d6d (layouts of 4508dd7)
     - complete sign-off with ``--record``, then ``--release``, on each
     - +1.487 and +1.676 ns (sign-off)
     - 0
     - +0.122 and +0.126 (sign-off, fast corner, both modes)
     - 6 gcell edges above adjusted capacity by 6 tracks (base), none in the
       channels; 2 edges by 2 tracks (reduced)
     - SIGNOFF PASS on both, drc 0 violations, lvs 0 faults; 40.274 and
       39.430 mW
     - 4,277,182 and 4,272,123 (spares included)
   * - r29a to r29e, trials of release 1.5's netlist (the RTL repairs):
       the base outline at the flow's margins of 1.4 (r29a), repair aimed
       at 1.2 ns (r29b), the reduced outline at 1.2 ns (r29c), hold repair
       given the same setup margin (r29d), the grade (r29e)
     - worktree of 0e142ad to 67aed76
     - r29a complete sign-off; r29b, r29c and r29e sign-off's slack alone
       on the routed layouts; r29d to its routed DEF
     - r29a -0.028 (sign-off, ``u_viterbi.pm[16]`` into
       ``u_seq.mv_entry[2][17]``); r29b +0.845, r29c +1.231, r29e +0.712
     - r29a -0.055
     - r29a +0.118, r29b +0.118, r29c +0.122, r29e +0.118 (sign-off, fast)
     - not taken
     - r29a SIGNOFF FAIL on slack and record, 28 passed, drc 0, lvs 0,
       41.198 mW; r29d's routed DEF equal to r29b's byte for byte
     - r29b 49.09%, r29c 55.45% (utilization)
   * - r30, r30r release run of 1.5: both 106 MHz outlines from the
       repaired RTL
     - 67aed76
     - complete sign-off with ``--record``, then ``--release`` (30 and 31 passed)
     - +0.845 and +1.231 ns (sign-off)
     - 0
     - +0.118 and +0.122 (sign-off, fast corner, both modes)
     - 12 gcell edges above adjusted capacity by 13 tracks, 8 in the north
       channel (base); 5 edges by 5 tracks, 3 in the north channel (reduced)
     - SIGNOFF PASS on both, drc 0 violations, lvs 0 faults; 41.198 and
       40.125 mW
     - 4,307,540 and 4,295,906 (cells, spares and macros)
   * - r30g, the grade's first release run of 1.5
     - 67aed76
     - complete sign-off with ``--record``
     - +0.712 (sign-off)
     - 0
     - +0.118 (sign-off, fast corner)
     - not taken
     - SIGNOFF FAIL on electrical: 2 pins at 0.641 and 0.657 ns against
       0.64 ns
     - not taken
   * - r30h, r30i, trials of the grade's slew: a quarter of the limit kept
       (r30h), and slew repaired again after the eco's legalization (r30i)
     - worktree of 67aed76 to 43e2797
     - sign-off's electrical and slack on the routed layouts
     - r30h +0.740, r30i +0.740 (sign-off)
     - 0
     - r30h +0.114, r30i +0.114
     - not taken
     - r30h electrical failed (3 pins, 0.686 ns, a buffer moved 244.6 um by
       the eco's legalizer); r30i 19 of 19
     - not taken
   * - r30j, the grade's release run of 1.5
     - 43e2797
     - complete sign-off with ``--record``, then ``--release`` (30 passed)
     - +0.740 (sign-off)
     - 0
     - +0.114 (sign-off, fast corner, both modes), +0.305 at slow
     - none above adjusted capacity at the first global route
     - SIGNOFF PASS, 29 checks: drc 0 violations, lvs 0 faults, router 0; 48.490 mW
     - 4,444,462 (cells, spares and macros)
   * - r31a, the three levels from the repaired RTL of release 1.6, with
       release 1.5's flow (worktree)
     - 0a057cc
     - routed layouts; sign-off's slack and electrical checks
     - base +1.356, reduced +1.050, grade +0.659 (sign-off)
     - 0
     - base +0.125, reduced +0.106, grade +0.110 (sign-off, fast)
     - not taken
     - electrical 19 of 19 on each
     - not taken
   * - r31, r31r, the 106 MHz record runs of 622c89b (clean clone)
     - 622c89b
     - r31 complete sign-off with ``--record``; r31r stopped at
       ``make measure``
     - r31 +1.356 (sign-off)
     - 0
     - r31 +0.125 (sign-off, fast)
     - r31 1 gcell edge over adjusted capacity by 1 track, in the north
       channel
     - r31 SIGNOFF PASS, 29 checks; r31r utilization 55.54%, over its
       band of 55.0 to 55.5%
     - 4,294,451 and 4,302,529 (cells, spares and macros)
   * - r31b, r31c, trials of the reduced outline: tree drivers sized up to
       0.30 ns of slew (r31b), and the strip at 879 sites (r31c)
     - worktree of 622c89b to 7aebf4c
     - routed layouts, ``make measure``; sign-off's slack and electrical
       on r31c
     - r31c +1.216 (sign-off)
     - 0
     - r31c +0.125 (sign-off, fast)
     - not taken
     - r31b utilization 55.53%, register skew 0.612 ns; r31c 55.04%,
       0.341 ns, electrical 19 of 19
     - 4,302,170 and 4,285,699 (cells, spares and macros)
   * - r32, r32r, release runs of 1.6: both 106 MHz outlines
     - c34c079
     - complete sign-off with ``--record``, then ``--release``
     - +1.356 and +1.216 (sign-off)
     - 0
     - +0.125 and +0.125 (sign-off, fast corner, both modes)
     - 1 gcell edge by 1 track, in the north channel (base); 15 edges by 17
       tracks, 10 in the north channel and 4 in the middle (reduced)
     - SIGNOFF PASS on both, drc 0 violations, lvs 0 faults; 41.080 and
       39.665 mW
     - 4,294,451 and 4,285,699 (cells, spares and macros)
   * - r32g, the grade's release run of 1.6
     - c34c079
     - complete sign-off with ``--record``, then ``--release``
     - +0.659 (sign-off)
     - 0
     - +0.110 (sign-off, fast corner, both modes), +0.341 at slow
     - 31 gcell edges above adjusted capacity by 33 tracks, 30 in the middle
       channel
     - SIGNOFF PASS, 29 checks: drc 0 violations, lvs 0 faults, router 0;
       47.517 mW
     - 4,442,000 (cells, spares and macros)


Records: ``synthesis.rst`` (r01 and the choice of E), ``placement.rst``
(r02 to r07), ``routing.rst`` (r08 and r09), ``signoff.rst`` (r09 to r12), ``freeze.rst`` (r12e, r13a, r13 to r18 and r18's sign-off in parts with the stand-ins), ``reduced.rst`` (r18r and its sign-off in parts), ``decks.rst`` (r19, the decks' time and memory and the stream that caused them), ``release.rst`` (the release runs of 1.0, the release bars, the hand-off and the margins left for a late change), ``release_1_1.rst`` (r21a to r21f and the release run of 1.1), ``grade_125.rst`` (r23a to r23e, the trials of the 125 MHz grade), ``release_1_2.rst`` (r24, the release run of 1.2), ``power_125.rst`` (r25a to r25i, the trials of the grade's power recovery), ``release_1_3.rst`` (r26a and r26, the release runs of 1.3), ``power_106.rst`` (r27a to r27h, the trials of the 106 MHz outlines' power recovery and spare reach), ``release_1_4.rst`` (r28 and r28r, the release run of 1.4), ``release_1_5.rst`` (r29a to r29e, r30 and r30r, and r30g to r30j, the RTL repairs and the release runs of 1.5), ``release_1_6.rst`` (r31a to r32g, two further RTL repairs, the reduced outline's new strip and the release runs of 1.6).
