r09 to r12: first sign-off runs
===============================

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

r11 and r12, the fixes
----------------------

Both are the flow on the RTL of r10. In r11 the gates, clock leaf buffers
and repair buffers whose outputs serve only one region, or the pins of its
frame buffer, join the region before each legalization. In r12 every port also
gets a buffer and tie cells are repeated near their pins (separation 5), since
one tie across the die had given a reset pin a 2.9 ns slew in r11. The timing
group, ``--only corners,parasitics,slack,clocks,electrical``:

.. list-table::
   :header-rows: 1

   * - Item
     - r10
     - r11
     - r12
   * - setup, slow
     - -0.660 ns
     - +1.521 ns
     - +1.373 ns
   * - hold, fast
     - -0.022 ns, 17 endpoints
     - -0.026 ns, 20 endpoints
     - -0.018 ns, 2 endpoints
   * - clock pin slew, typical
     - 208 ps, 22 pins
     - 212 ps, 7 pins
     - passes
   * - frame buffer A_DIN slew
     - 7 pins
     - 1 pin, plus 8 reset pins at 2.9 ns
     - 4 pins of u_fb7, 1.247 ns
   * - A_DOUT load
     - 9 pins, 208 fF
     - passes
     - passes
   * - ports without a buffer
     - 128
     - 128
     - 1 (desc_data[14])

The remaining hold misses are west inputs into their pin registers at the fast
corner, by 18 ps. The remaining slew misses are data-in pins of u_fb7 whose
symbol flop drives four lanes across the macro's width.

r12, layout checks
------------------

``--only routing,power,ir,macros`` and ``--only drc`` were started on r12.
routing (the router's checker run afresh, and a trace for opens, shorts and
wires outside the die), macros, power and IR drop passed, each failing only on
its stale pending row, which was then removed::

    power: 66.2 mW on the workload's activity (no glitch power)
    VDD: worst drop 5.87 mV, 0.49 %
    VSS: worst drop 5.71 mV, 0.48 %

with the sources at both ends of every TopMetal1 strap, and 5.73 m of signal
wire. The DRC deck had not finished when these records were written, and LVS
was not started; both stay in the pending list.
