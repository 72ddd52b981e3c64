r13: frozen outline, sign-off's views and the routed ECO
=========================================================

r13 is the flow of commit eaec4f0 on the RTL of 408b0fa. It is the first run
at the frozen outline and the first with an ECO stage on the routed database.
A fresh clone of bd68e46 rebuilt it from synthesis to GDS with identical
netlist, DEF and GDS files.

Outline
-------

The outline was fixed from the routed layout r12, whose cells (with scan,
clock tree, repair buffers, ties and antenna diodes, without fill) take
1,302,596 um2 and whose macros take 2,990,703 um2. At 49% and 1.6 to 1 that is
a core of 7,801 sites by 620 rows, 3,744.48 x 2,343.60 um, in a die of
3,784.80 x 2,383.92 um (9,022,660 um2). The floorplan no longer derives the
core from the netlist. ``make measure`` on r13::

    cells 77082, cell area 1298836 um2, macro area 2990703 um2
    core 3744.48 x 2343.60 um, die 3784.80 x 2383.92 um, die area 9022660 um2
    utilization 48.88%, aspect 1.598 to 1

The same script fails on r12 (core 3729.12 x 2332.26 um is not the frozen
3744.48 x 2343.60 um), and so does the floorplan check of CI.

The last misses, mended on the routed database
----------------------------------------------

On r12 sign-off found 18 ps of hold missing at the fast corner on two west
inputs and four data-in pins of u_fb7 over their slew limit, and one port
(``desc_data[14]``) whose buffer repair had bypassed. The router's own report
had shown +0.099 ns of hold. Two causes were found. The flow timed with the
kit's cell views, release 0.1.4, while sign-off reads the platform's
release 0.1.3, whose pin capacitances differ. And the flow's final timing had never
used the extracted parasitics: the router's extraction annotates the timer
only when asked to.

Three changes followed. The flow reads the cell views that sign-off reads.
Port nets are held while repair runs, so each port keeps its own buffer, and
are released before antenna repair (a held port net kept its antenna
violation in a trial). A new stage, ``flow/eco.tcl``, works on the routed
database at extracted parasitics: it gives back any lost port buffer, repairs
slew and capacitance, then hold with a 0.05 ns margin, places only the new and
resized cells, and routes again only the nets whose pins changed or moved.

On r12's routed database the ECO inserted 4 port buffers, 4 slew buffers and
15 hold buffers and routed 49 nets again; sign-off's timing group
(``--only corners,parasitics,slack,clocks,electrical``) then passed slack and
electrical:

.. list-table::
   :header-rows: 1

   * - Item
     - r12
     - r12 with the ECO
     - r13
   * - setup, slow
     - +1.373 ns
     - +1.373 ns
     - +0.612 ns
   * - hold, fast
     - -0.018 ns, 2 endpoints
     - +0.027 ns
     - +0.058 ns
   * - slew, capacitance, port buffers
     - 4 pins over slew, 1 port unbuffered
     - pass
     - pass

The platform's macro views
--------------------------

The first attempt at r13 also read the platform's SRAM views. Its first
global route had 1,026 gcell edges over the adjusted capacity by 1,800 tracks,
1,271 of them in the middle channel, against 11 edges by 14 tracks on r12.
Two trial placements told the causes apart: the kit's views at the frozen
outline gave 11 edges by 11 tracks, the platform's views at r12's outline 583
edges by 873 tracks. The platform's SRAM views are the kit's but for one
line, the read data's load limit, written ``"6.4e-14"``; the timer reads it as
picofarads, flags all 768 read-data drivers, and repair buffers their nets
into the channels. The flow reads the kit's macro views again; sign-off reads
that limit as 64 fF.

Channel congestion (review finding R8)
--------------------------------------

``make congestion`` draws the first global route's congestion report over the
placed bank (``runs/congestion.png``) and counts, for each frame-buffer
channel, the tracks by which its gcell edges exceed the router's adjusted
capacity. r13::

    congestion: 13 gcell edges over the adjusted capacity by 14 tracks
    congestion: channel south, 0 tracks over
    congestion: channel middle, 3 tracks over
    congestion: channel north, 8 tracks over

The router reported every such edge as having free tracks, so no edge exceeds
its real capacity, in the channels or elsewhere. The adjusted capacity holds
back 65% of Metal2 and 50% of Metal3 for detailed routing. The few edges over
it lie in the north channel, at its east mouth and where the gap between the
two columns meets it, and in the middle channel. Detailed routing ended with
no violation.

r14 to r18: the base outline's last misses
------------------------------------------

r14 (de4323c) moved the die to the origin; the core kept its place, so the
die grew to 3,784.80 x 2,386.44 um with a 22.68 um margin on the south side.
Its complete sign-off run passed lock, design, size, bench, coverage,
mutants, structure, crossings, placement, antenna, grid, macros, gatesim,
equiv, slack, sdc, constrained, exceptions and power, and failed:

::

    FAIL  electrical   capacitance/func/slow_1p08V_125C: 3 pins over; worst
                       u_ingress.wr_page[1]$_DFF_P_/Q 327.1 fF (at most 300),
                       u_pool.pair1_west[17]$_DFF_P_/Q 320 fF (at most 300)
    FAIL  clocks       slew/func/typ_1p20V_25C: 167.1 ps (at most 150),
                       u_pool.buffer[1].ingress_only.symbol[0]$_DFF_P_/CLK; 6 of 10883 pins over

r15 to r18 were judged with the timing group alone
(``--only corners,parasitics,slack,clocks,electrical``):

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Sign-off timing group
   * - r15
     - no repair rebuilds logic (``-skip_pin_swap``), so that the reduced
       outline can keep the base outline's netlist but for sizes and buffers
     - slack passes; ``u_ingress.wr_page[0]`` drives 303 fF against 300
   * - r15 with the ECO again
     - the ECO keeps 15% of the slew and load limits in hand
     - the same pin at 304 fF: the repair moved the net's buffer next to its
       driver and the legalizer took it 1,570 um back into its region
   * - r16
     - route-stage repair with the same margins; the ECO places moved cells
       again; buffers fed from over 200 um outside a region stay out of it
     - three read-data pins of u_fb1 at up to 112 fF against 64: the reach
       was measured from the macro's origin, not from its pin
   * - r17
     - the reach measured from the driving pin
     - one read-data pin of u_fb3 at 86 fF against 64, behind a buffer that
       timing-driven placement had put on the net before it was held
   * - r18
     - buffers on read data nets removed before the nets are held
     - passes: setup +0.947 ns, hold +0.072 ns, clock slew 147 ps at
       typical, port skew 0.090 ns

The load misses of r14 were long nets from the north logic across the bank
into the south channel, whose buffer the region rule had pulled into the
channel, so that the register drove the whole wire. In r18 the write-page
registers drive 68 to 70 fF at the flow's extraction. ``make measure`` on r18::

    utilization 48.95%, aspect 1.598 to 1
    clk at slow: 10780 registers, insertion 2.684 to 3.387 ns, mean 2.811, skew 0.703,
        14 macro clock pins 1.489 to 1.691 ns ahead of the mean
    clk at fast: 10780 registers, insertion 1.115 to 1.462 ns, mean 1.166, skew 0.347,
        14 macro clock pins 0.502 to 0.706 ns ahead of the mean

The first global route of r18 has 9 gcell edges over the adjusted capacity by
10 tracks, 3 of them in the north channel and none in the south and middle
ones, all with free tracks.

r18, complete run
-----------------

``make signoff SIGNOFF_FLAGS=--record`` on r18, started at 23:55 with every
check of both modes at the three corners. By 4,367 s these had passed: lock,
design, size, bench, structure, placement, coverage, crossings, grid,
antenna, parasitics, electrical, slack, corners, macros, mutants,
constrained, exceptions, clocks and sdc. Equiv and gatesim passed all their
own items and failed only on their stale pending rows, which were then
removed:

::

    FAIL  equiv        6 of 7 items passed
            fail pending/*: nothing fails under the pending row scdma_fec:equiv: remove the row
            note: compared only with scan_en = 0
    FAIL  gatesim      24 of 25 items passed
            fail pending/*: nothing fails under the pending row scdma_fec:gatesim: remove the row

Routing, the RTL check and the decks had not reported when this record was
written: sign-off's comparison of the GDS with the database had run for
over two hours in one process. Power and IR drop were run on their own
(``--only power,ir``): 66.0 mW, 0.513% on VDD and 0.495% on VSS.

r18, sign-off in parts
----------------------

The flow was run again from the committed files of 035991d (``make gds``,
4 min 35 s; ``make reduced``, 7 min): ``6_final.def``, ``6_final.v`` and
``6_final.gds`` of both outlines are byte for byte those of r18 and r18r, so
every figure below is theirs.

A second complete run (``make -k signoff SIGNOFF_FLAGS=--record``, without
the base pending rows for drc, lvs, rtl and record) passed lock, design,
size, bench, structure, placement, coverage, antenna, grid, crossings,
equiv, parasitics, electrical, slack, corners, mutants, macros, gatesim,
exceptions, constrained, clocks, sdc and power, the last at 8,526 s. Its
process was then stopped by the machine's out-of-memory killer::

    Out of memory: Killed process 24878 (python3) total-vm:64538024kB, anon-rss:45510304kB

It had spent most of its time in one thread that compares the GDS with the
database, which kept the other checks waiting (the timing checks reported
after 3,880 s, against 370 s below). The first complete run's log ends with
the same ``Killed`` line. A third complete run, started after a 32 GB swap
file was added to the machine, was stopped by hand after 35 s: the decks had
not ended in any run (below), and the machine went to the stand-in DRC.

The checks but the decks, in one run of their own::

    signoff run signoff/scdma_fec.toml --only function,logic,timing,layout,project --record -j 12

took 18 minutes and passed all 27 that apply::

    PASS  rtl          7 of 7 items passed, 668 s
            note: not a full proof: 1 of 36442 compare points rest on 20000 random cycles (u_seq.s_lk[7])
    PASS  ir           2 of 2 items passed, 870 s
    PASS  routing      (0 of 78697 signal nets open, 0 shorts, 0 violations)
    PASS  goals        7 of 7 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PARTIAL scdma_fec (not signed off): 27 passed; not applicable: frozen, rebuilt, levels, faults, record; not run: drc, lvs

with setup +0.947 ns (func, slow), hold +0.072 ns (fast) and +0.256 ns
(slow), clock pin slew 147 ps, port skew 0.090 ns, 66.01 mW on the workload,
IR drop 0.5125% on VDD and 0.4948% on VSS, and 5.58 m of signal wire.
``runs/signoff.csv`` holds this run's figures.

The decks did not end in any run. In an ``--only drc,lvs`` run of r18r,
beside the second complete run and the run above, sign-off's process
compared the GDS with the database for 59 minutes, then ran on for 1 h 47 min
in one thread without starting the rule deck, and held 40.7 GB when it was
stopped after 2 h 46 min. The sign-off
help gives about 20 minutes for a 3 x 3 mm die. drc and lvs stand in
``signoff/pending`` with a ``tool:`` reason.

Stand-in DRC
~~~~~~~~~~~~

``make kit-drc`` runs the kit's own KLayout rule deck (its runner, main
rules, no extra rules, no density, as the sign-off configuration sets) on
``6_final.gds`` in four parts and fails on any marker, on a table without a
completion line or report, and on a runner failure without markers.
The fill tables (Activ, GatPoly, Metal1 to Metal5, TopMetal1 and TopMetal2
filler) are left out, and the run says so, only when the GDS has no shape on
any of their layers, since each of their rules takes the fill or no-fill
layer as an operand. r18 has none; in a first try, the Activ:filler table
alone held 44 GB in its tiling mode before it was stopped. The kit's runner
starts one KLayout process a table, each of which reads and prepares the
whole GDS for about seven minutes first.

``make kit-drc`` on r18 (started 06:56, six parts, 32 tables): by 08:20, 29
tables had ended, each with no marker, read from their reports::

    activ cont contbar copperpillar forbidden gatpoly latchup lbe metal1
    metaln metalslits mim nbulay npnsubstratetie pad passiv pin psd
    pwellblock schottkydiode sealring solderbump thickgateox topmetal1
    topmetal2 topvia1 topvia2 via1 vian: 0 markers each

Metal1 to Metal5, Via1 to TopVia2 and the well, diffusion, poly and contact
rules are among them. Three tables had not ended by then:

- nwell: stopped by the out-of-memory killer at 27.5 GB while the nbulay
  table held 22 GB beside it (``Out of memory: Killed process 14203
  (klayout.bin) ... anon-rss:27544852kB``). Its rerun alone
  (``make kit-drc KIT_DRC_TABLES=nwell KIT_DRC_PARTS=2``, from 07:52) was in
  rule NW.b at 33 GB at 08:50, and still running at landing.
- angle: over 14 minutes on the contact layer alone, and still running at
  landing.

offgrid ended at 08:48 (3,383 s) with 36,864 markers, all of one rule::

    metal1_pin_Offgrid: 36864 (scdma_fec 30720, RM_IHPSG13_1P_512x64_c2_bm_bist 3072,
                               RM_IHPSG13_1P_64x64_c2_bm_bist 3072)

Each lies on a Metal1 pin shape (8/2) of the kit's single-port SRAM layouts,
at 1 nm coordinates (such as 1726.909 um): 3,072 in each of the twelve
single-port SRAMs (the 30,720 listed under the top cell lie inside the ten
1024x64 instances, tested point by point against their outlines), none in the
dual-port SRAM and none outside a macro. Sign-off's drc takes the kit's macros
as black boxes; the stand-in reads their layout.

Stand-in for LVS
~~~~~~~~~~~~~~~~

``make gds-vs-def`` reads the routed DEF with the LEF views and the final
GDS in KLayout, compares every placed cell of the kit (standard cells, fill
and SRAMs) by master, origin, rotation and mirror, takes the kit's cells out
of both, flattens the vias, and XORs each routing, via and port-pin layer in
tiles of 200 um. On r18 (69 s)::

    placed cells: 414013 in the DEF, 414013 in the GDS, 0 missing from the GDS, 0 only in the GDS
    10/0: 965593 shapes in the DEF, 965593 in the GDS
    Metal2: 0 differing polygons, 0.0000 um2
    ...
    126/2: 297 shapes in the DEF, 297 in the GDS
    TopMetal1.PIN: 0 differing polygons, 0.0000 um2
    GDS VS DEF PASS

and on r18r: 346,561 placed cells, no difference on any layer, PASS. With
sign-off's routing check (no open and no short among 78,697 signal nets,
r18), the database's connectivity carries over to the GDS. Devices are not
extracted and nothing is compared at transistor level, so lvs stays open.
On a damaged copy of r18's GDS (``tests/cases/gds_damage.py``: one Via2
removed, one fill cell moved by a site) it failed::

    placed cells: 414013 in the DEF, 414013 in the GDS, 1 missing from the GDS, 1 only in the GDS
    Metal2: 1 differing polygons, 0.0119 um2
    Via2: 1 differing polygons, 0.0361 um2
    Metal3: 1 differing polygons, 0.0090 um2
    GDS VS DEF FAIL: 5 differences
