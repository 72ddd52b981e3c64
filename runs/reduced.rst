r18r: the reduced outline
=========================

r18r is the reduced outline of commit 01e49cf (``make reduced``), laid out
from the synthesized netlist of 408b0fa with the scan order and pins of the
base layout r18. Its core is 6,938 sites by 620 rows. Sign-off ran on it
in parts, with its own configuration: ``--only corners,parasitics,slack,
clocks,electrical,frozen`` and ``--only placement,macros,grid,routing,
antenna,power,ir``. No complete run has been made on it.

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

Not yet run on r18r: the decks, gate-level simulation, the equivalence and
RTL checks and the record.
