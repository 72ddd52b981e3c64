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
