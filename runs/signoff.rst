r09 and r10: first sign-off runs
================================

r09 is the routed layout of commit 0500d76, r10 the same flow on the RTL of
7d8a4e5 (output flags reset). Neither had a complete sign-off run in this
session: the whole run on r09 was stopped after its crossing check, having
taken 35 minutes in that check alone, and r10 was run for its timing group
only (``--only corners,parasitics,slack,clocks,electrical,sdc,constrained,
exceptions``). Each run read a copy of the sign-off configuration pointing at
its layout, with the [power] sources generated from the layout's TopMetal1
straps and ``extra_rules = false``.

r09, whole run until stopped
----------------------------

::

    PASS  design, size, bench (16 of 16), coverage (10 of 10), structure (7 of 7)
    PASS  placement (3 of 3), antenna (1 of 1), grid (7 of 7)
    FAIL  crossings    7 of 8 items passed
            fail other/rst_n: rst_n, presetn: matches no crossing that an earlier
            entry has not taken

The failing entry named the resets for the shift mode, which the check does
not search; it was removed from the configuration afterwards and not run
again.

r10, timing group
-----------------

::

    FAIL  slack    setup/func/slow_1p08V_125C: -0.66016 ns,
                   u_ingress.wr_page[3] to u_pool.buffer[1].addr[0]; 1 of 23422 endpoints
                   hold/func/fast_1p32V_m40C: -0.022075 ns,
                   sym_code[5] to u_ingress.in_code[5]; 17 of 23412 endpoints
    FAIL  clocks   slew/func/typ_1p20V_25C: 208.47 ps (at most 150),
                   u_pool.buffer[0].capture[32]/CLK; 22 of 10883 pins over
    FAIL  electrical  slew/func/slow: u_fb7.u_sram/A_DIN[10] 1.35 ns (at most 0.5952), 7 pins
                   capacitance/func/slow: u_fb5.u_sram/A_DOUT[12] 208 fF (at most 64), 9 pins
    PASS  corners, parasitics, sdc, constrained, exceptions

The setup miss is the ingress write address crossing the bank into buffer 1's
address register. The hold misses are west inputs straight into their pin
registers at the fast corner. The clock slew, the data-in slew and the
read-data load come from the channel regions: the legalizer keeps clock
buffers and repair buffers out of them, so the clock leaves into the strips
and the fan-out of each symbol flop to its four lanes run as long unbuffered
wires. The capture flops of the worst read-data pins sit right below their
pins (u_pool.buffer[5].capture[12] 6 um from u_fb5's A_DOUT[12]), so their
load of 130 to 208 fF comes from the routing of those nets, which has not been
examined yet. The next runs let the clock tree's leaf buffers and the repair
buffers that serve only a strip into it.
