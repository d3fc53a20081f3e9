Spare cells
===========

Layout ``route_9`` adds 55 clusters of spare cells to ``route_8`` for a
later metal-only fix, at the same outline, pins, floorplan and RTL. The
placement hook puts them down after the first global placement, once the
chains are stitched and before any repair, and locks them. Each cluster
holds 22 RVT cells in three stacked rows 3.8 um wide (specification,
section Spare cells). Sign-off run ``signoff_8`` judged the layout without
the committed views and the faults, and passed every check.

The first placement attempt used clusters of two rows 4.8 um wide. They
did not fit the channels between the macro pairs, whose rows are 4.75 um
wide, so four of the six clusters meant for the channels landed below the
macro row and a cell in a channel was 35.8 um from the nearest cluster. Three
rows of 3.8 um fit. The spare check also found on that attempt that the
flops' clock pins were left floating, because the hook tied only pins of
signal type and ``CLK`` is a clock pin. Both were fixed before routing.

Spare check on the routed DEF::

  PASS clusters: 55 complete clusters of 55 planned
  PASS fixed: every spare cell is fixed
  PASS unchanged: 1210 spare cells keep their cell, place and orientation since placement
  PASS ties: every spare input is tied through a tie cell
  PASS outputs: every spare output is open
  PASS area: 1210 cells (110 flops), 151.6 um2, 1.37% of 11075 um2 of logic cells (bound 1 to 2%)
  PASS reach: every logic cell within 18.1 um of a cluster centre (limit 25); farthest input865 at (39.3, 120.8) um, from spare_46
  note utilization: 46.06% without the spares, 46.60% with them, at the start of placement

With cluster ``spare_27`` taken out of the routed DEF, the check fails on
the count. The reach alone still passes, at 18.5 um, because the grid
leaves margin below the 25 um limit. Sign-off plants this change as a
fault and requires the failure::

  FAIL clusters: 54 complete clusters of 55 planned

The other checks account for the spares as follows. The equivalence proof
of the placed netlist, with the spares in it, ends EQUIVALENT. The chain
trace counts the 110 spare flops apart and fails if one is in a chain. The
Vt check judges the design's own cells and prints the share with the
spares as well. The clock report leaves the spare flops, whose clock is
tied low, out of its row of all registers. Utilization is judged at the
start of placement, before the spares exist, against the same 46%.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - ``route_8``
     - ``route_9``
   * - Setup, ``func`` SS (ps)
     - +32.7
     - +40.2
   * - Hold, FF (ps)
     - +12.6
     - +11.6
   * - Cell area, sign-off (um²)
     - 11,285
     - 11,227
   * - Congested gcells at global route
     - 96
     - 113
   * - SLVT share of the design's cells
     - 1.3%
     - 2.4%
   * - Static drop VDD / VSS
     - 1.77% / 1.68%
     - 1.65% / 1.55%
   * - Port-register skew at SS
     - 17.2 ps
     - 17.9 ps

The spares moved every other cell, so repair started from a different
placement, and the slacks, the SLVT count and the cell area moved by the
usual spread between placements. The hold minimum at FF moved from a scan
input in ``route_8`` to an APB input (``apb_pwdata[16]`` to
``u_apb_slave.base_low[16]``, +11.6 ps in ``func``), still above the
+10 ps that release 1.1 keeps. The worst VDD node is a clock buffer beside
a macro, whose place moves with the tree. ``drop_1``, the first layout with
the short macro row, read the same 1.65% and 1.55%. Detailed routing ended
with no violation, as before.
