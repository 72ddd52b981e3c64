r02 to r07: the frame-buffer channels
=====================================

r02, first placement
--------------------

The first placement of the real netlist met setup with ideal clocks (WNS
+0.196 ns, the read of a frame buffer into its capture register), and the
clock tree step met setup and hold. Global routing then stopped with
congestion: 1,297 nets had to cross the edge of the area from (0.0, 1140.1)
to (1605.6, 1255.3) um, where the router counted 660 tracks (the router's
lines are in the tools' README, section Log excerpts).

That area is the middle channel between u_fb4/u_fb5 and u_fb6/u_fb7. Each
buffer has about 280 signal nets at its pins, and the placer had put the
ingress, the capture registers and the pool's multiplexers east of the bank,
so every one of them ran the length of a channel. This is the failure that
review finding R8 predicts for wide buses in the channels.

r03 and r04, fencing the logic
------------------------------

Placement regions were added: the whole ingress in a 120 um band along the
west edge (r03), then only the pin registers there and each buffer's capture
registers in a strip against its pins (r04). The ingress in a band 2.3 mm tall
stretched its framing logic (WNS -7.88 ns, ``u_ingress.chan[3].count`` to
``u_ingress.chan[6].pages``), and the legalizer treats every region as a
fence, so the cells that global placement had put in the band were pushed out
by up to 2.1 mm (WNS -1.95 ns after setup repair had reached +0.89 ns). The
band itself was kept as free space west of the bank, without a region.

r05, macro inputs registered
----------------------------

The frame buffers' address, data and enables were driven straight from the
ingress and the reader across the bank (``u_ingress.wr_valid`` to
``u_fb4.u_sram/A_ADDR[2]``, 13 ns). They now come from flip-flops in each
buffer's pin strip, which costs one cycle of read latency. With the strips and
no band region the placement met setup (+0.024 ns).

r06 and r07, the read path
--------------------------

The reader had meanwhile changed to fetch whole 64-bit words, so each
channel carried four 64-bit words to its east mouth, which brings back the
bus of R8. Each column of a channel now merges its two facing buffers into one
registered word, and only two words travel east, one more cycle of latency.
The capture registers, free anywhere in a 784 um strip, then missed by up to
0.63 ns (``u_fb3.u_sram/A_DOUT[24]`` at 7.75 ns, then 1.4 ns of wire and
buffers). Placing each capture register right below its data pin after global
placement, even bits in the row against the halo and odd bits in the next,
gave a placed WNS of +0.728 ns and TNS 0 (r07, commit d38385e), with 49.1%
utilization of a 3,727.7 x 2,332.3 um core and eight scan chains of 1,359 or
1,360 flip-flops.

Not yet seen: global routing of r07.
