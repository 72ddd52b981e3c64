r18r: the reduced outline
=========================

r18r is the reduced outline of commit 01e49cf (``make reduced``), laid out
from the synthesized netlist of 408b0fa with the scan order and pins of the
base layout r18. Its core is 6,938 sites by 620 rows. Sign-off ran on it
in parts, with its own configuration: ``--only corners,parasitics,slack,
clocks,electrical,frozen`` and ``--only placement,macros,grid,routing,
antenna,power,ir``, and later every check but the decks in one run (below).
No complete run has ended on it.

What decided the floorplan
--------------------------

The first reduced layouts re-stitched the scan chains by location, and
sign-off's frozen check against the base layout failed with 10,530 logic
changes, starting at the lockup latches and the scan outputs. With the base
outline's scan order, 5,039 changes were left; those printed lay behind
cells that repair had rebuilt as other logic (``remap*``). After both outlines were laid out
with no logic rebuilt by repair, the check passed:

::

    PASS  frozen       3 of 3 items passed

A trial with the context store under the profile table failed electrical on
111 slew and 7 load pins of u_profile (read data up to 183.3 fF against 64,
tied BIST inputs up to 0.95 ns against 0.595), since the context store
faced the table's pins 20 um away. r18r keeps both macros on the north edge,
78 um further west.

Results
-------

::

    compare_outlines: strip 414.240 um; 187 west, north and south pins in place, 21 east pins moved by the strip
    measure: utilization 55.06%, aspect 1.421 to 1
    congestion: 395 gcell edges over the adjusted capacity by 660 tracks
    congestion: channel south, 11 tracks over
    congestion: channel middle, 139 tracks over
    congestion: channel north, 8 tracks over

.. list-table::
   :header-rows: 1

   * - Item
     - r18 (base)
     - r18r (reduced)
   * - setup, slow
     - +0.947 ns
     - +1.241 ns
   * - hold, fast
     - +0.072 ns
     - +0.113 ns
   * - clock pin slew, typical
     - 147 ps
     - 125 ps
   * - port register skew
     - 0.090 ns
     - 0.138 ns
   * - electrical, frozen
     - pass, not applicable
     - pass, pass
   * - router violations, antenna
     - 0, 0
     - 0, 0
   * - sign-off routing, placement, macros, grid
     - pass
     - pass
   * - power, static IR drop on VDD and VSS
     - 66.0 mW, 0.513% and 0.495% (``--only power,ir``)
     - 66.2 mW, 0.503% and 0.498%

r18r, sign-off in parts
-----------------------

The same commit's ``make reduced`` rebuilt r18r byte for byte. Equiv and
gatesim (``--only equiv,gatesim``) and rtl (``--only rtl``, 452 s) passed on
their own, each failing only on its stale pending row, which was removed.
Then every check but the decks, in one run with ``--record``::

    signoff run signoff/scdma_fec_reduced.toml --only function,logic,timing,layout,project --record -j 8

passed 28 checks in 30 minutes, among them frozen (0 changes of ports, logic
and pin order against r18), rtl (1 of 36,442 points on random cycles, as in
r18), routing (0 of 78,773 signal nets open, 0 shorts, 0 violations), power
66.21 mW, IR drop 0.5028% on VDD and 0.4978% on VSS, setup +1.241 ns, hold
+0.113 ns, clock pin slew 125 ps, port skew 0.138 ns and the goals
(utilization 55.06%). Record wrote 15 figures to ``runs/signoff.csv`` and
failed only on its stale pending row, which was removed.

The decks did not end: an ``--only drc,lvs`` run compared the GDS with the
database for 59 minutes, then ran 1 h 47 min in one thread to 40.7 GB
without starting the rule deck, and was stopped (run record of the freeze,
r18 sign-off in parts). ``make gds-vs-def LAYOUT_DIR=build/layout_reduced``
passed: 346,561 placed cells and every routing, via and pin layer equal to
the DEF. The stand-in DRC has not been run on r18r.
