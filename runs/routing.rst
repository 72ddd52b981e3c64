r08 and r09: the first routed layouts
=====================================

After r07 the middle channel still stopped global routing: 2,471 nets had
to cross the edge of the area from (151.2, 1140.1) to (1728.0, 1255.3) um,
where the router counted 930 tracks (the router's lines are in the tools'
README, section Log excerpts).

A count of the nets with one pin in that area and one outside gave 421 scan
data inputs, 267 scan enables, 245 flip-flop outputs and 107 tied resets.
The legalizer treats a region as a fence, so the multiplexers between the
capture and merge registers, the scan enable buffers and the tie cells were
all pushed out of the channel, and each of their nets crossed its edge twice.
Three changes followed: the gates whose outputs feed only one region's
registers join that region, the scan chains take each region's flip-flops one
after another, and each merge register gets its own select flip-flop, since
one select spread over 2 mm of buffers had cost 2.3 ns. The crossing nets fell
to 828 before the clock tree.

r08 (commit 115e89f) then routed. Global routing still finds 6,688 gcell edges
above the adjusted capacity, all with free tracks, and detailed routing ends
with no violation and no antenna violation after jumpers and diodes. r09 is
the same flow on the RTL of 0500d76 (writes by constant index), with the SRAM
clock buffers named apart from their nets, because the sign-off netlist reader
refused a cell named like a net. The router's final report of r09, with
extracted parasitics::

    setup, clk       0.399 slack (MET)
    hold             0.047 slack (MET)
    Number of violations = 0.
    Total wire length = 6547060 um.

Sign-off of r09 is recorded in ``signoff.rst``. Not done: the congestion
picture of the channels, and a detailed count of the global-route overflow per
channel for review finding R8.
