Floorplans of the derivative with 64-entry register files
=========================================================

The derivative's RTL at its first synthesis (44,632 cells, 24 banks) was
placed and globally routed at 832 ps on its own outline (267.520 x
133.760 um, 46.2% at the start of placement by ``tests/check_layout.py``)
with three arrangements of the banks, at 8 threads, each in a build folder
of its own (``MACRO_ARRANGEMENT``, ``rf64/macros.tcl``). Everything else of
the flow was the same. The figures are read off ``5_1_grt.odb``: the
congested gcells from the router's final report
(``flow/scripts/post_global_route.tcl``), the wire length from the same
step, and the slacks from ``flow/scripts/bank_paths.tcl`` and
``flow/scripts/path_classes.tcl`` with ``MODE=func CORNER=SS
CLOCK_TREE_BUILT=1 ESTIMATE=global_routing``. In these three runs the bank
gates were still ICGx1 cells (see below).

Arrangements
------------

``columns``
  The plan's: each staging memory's two banks stacked as a column at the
  north edge, the columns in mirrored pairs facing a channel of 8.64 um,
  the staging block centred on the core and the tile table's two memories
  as two pairs of banks side by side in the north-east corner. The bank
  block is 56 um tall over 131 um of the core's width.

``west``
  The tile table's pairs in the north-west corner, beside ingress, whose
  beats feed the written table, and the staging columns towards the east,
  over the egress pins.

``row``
  Each staging memory's two banks side by side as one pair facing a
  channel of 8.10 um, the ten pairs in one row along the north edge as
  the base's macros are (4.7 to 259.1 um), and the tile table's two pairs
  side by side under the row's east end, above fence release (y 62.7 to
  90.7 um), clear of the write bands under the row.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - global route, 832 ps
     - ``columns``
     - ``west``
     - ``row``
   * - congested gcells, south band first
     - 0 of 141
     - 0 of 199
     - 0 of 32
   * - over capacity by layer (M2 / M4 / M6)
     - 24 / 16 / 130
     - 19 / 38 / 174
     - 4 / 1 / 29
   * - wire length
     - 860,959 um
     - 887,611 um
     - 839,493 um
   * - design area after placement / global route
     - 16,320 / 17,170 um2
     - 16,345 / 17,012 um2
     - 16,312 / 17,199 um2
   * - tile-table loop
     - +69.9 ps
     - +75.4 ps
     - +55.3 ps
   * - gate enables
     - +34.8 ps
     - +38.3 ps
     - +38.8 ps
   * - staging read to egress FIFO
     - +143.8 ps
     - +193.7 ps
     - +183.9 ps
   * - worst setup
     - -39.3 ps, ``m_axi_awready`` to ``u_egress_memory.u_data_gate``
     - +8.3 ps, ``m_axi_wready`` to ``u_egress_memory.u_data_gate``
     - -5.1 ps, ``m_axi_awready`` to ``u_egress_memory.u_data_gate``
   * - endpoints under +25 ps
     - 1,156
     - 47
     - 66

Congested gcells by region (from each run's ``congestion_final.rpt``, 40 um
columns from the west edge and 20 um rows from the south edge; the south
band of 5 um that stops the flow holds none in any run):

.. code-block:: text

   columns     x 0-  40-  80- 120- 160- 200- 240-
   y 120-134      0    0    0    0    0    0    0
   y 100-120      0    0    0    0    0    0    0
   y  80-100      0    0    0    0    0    0    0
   y  60-80       0    0    0    6    0    0    0
   y  40-60       0    2    2    8    2    0    0
   y  20-40       0   27   52   37    0    1    0
   y   0-20       0    2    1    0    1    0    0

   west        x 0-  40-  80- 120- 160- 200- 240-
   y 120-134      0    0    0    0    0    0    0
   y 100-120      0    0    0    0    0    0    0
   y  80-100      0    0    0    0    0    0    0
   y  60-80       1    0    0    2    0    0    0
   y  40-60       0    0    1    5   18    0    0
   y  20-40       1   22   31   47    5    2    0
   y   0-20       0   22   25   16    1    0    0

   row         x 0-  40-  80- 120- 160- 200- 240-
   y 120-134      0    0    0    0    0    0    0
   y 100-120      0    0    0    0    0    0    0
   y  80-100      0    0    0    0    1    0    0
   y  60-80       0    0    0    0    0    3    0
   y  40-60       0    0    0    7    0    0    0
   y  20-40       0    0    5   15    0    0    0
   y   0-20       0    1    0    0    0    0    0

Pictures of the three placements at global route, cells and macros only:
``rf64_floorplan_columns.png``, ``rf64_floorplan_west.png`` and
``rf64_floorplan_row.png`` in this folder.

Cause
-----

``make congested_nets`` on the ``columns`` run put 122 of the 631 nets on
over-capacity edges in the system-cache egress and 99 in the stash egress,
nearly all of them from an entry's output mux to its port register, 30 to
80 um east-west at y 20 to 40 um, on M6, M4 and M2. Under the 56 um tall
column block the logic has 73.6 um of height where the base has 85 um, the
egress entries are pulled west towards the columns' bit slices, and their
port registers sit under their own pins further east. The ``west`` run
moved the same wires and added the tile table's at the west end.

The ``row`` arrangement keeps the bank block 28 um tall, as the base's
macro row is, leaves 101 um of height under it, and spreads the bit
slices over the whole width, so the read data drops to the egress entries
instead of running along the south band. Its loop slack is the lowest of
the three and still 30 ps above the +25 ps kept for it.

Choice
------

``row`` is taken: the fewest congested gcells, none in the south band, the
shortest wire, and every bank path class above +25 ps. Its pin channels
are 8.10 um, above the 8 um that the layout check holds them to.

Clock gates of the banks
------------------------

The first routed build of ``row`` kept the gates as ICGx1. The gate to a
macro's ``rclk`` then took about 150 ps (gate input at 173.5 ps, macro pin
at 326.6 ps, SS), so the macro branch hung the gates near the tree's root,
and the flow's ``scan_en`` budget into their test enable missed by 4.0 ps
(``scan_en`` to ``u_staging_buffer.u_data_sram_3.gen_bank[0].u_bank.u_read_gate``).
The macro branch now sizes each bank gate to ICGx5 as it places it beside
its buffer (``flow/scripts/post_cts.tcl``). The rebuilt layout, its route
and its timing ECO:

.. list-table::
   :header-rows: 1

   * - ``row``, ICGx5 gates
     - value
   * - congested gcells at global route (south band)
     - 35 (0)
   * - setup, func, SS, flow extraction
     - +9.3 ps, ``m_axi_wready`` to ``u_egress_memory.u_data_gate``; 11
       endpoints under +25 ps
   * - hold, flow extraction
     - +12.1 ps
   * - tile-table loop / gate enables / staging read
     - +81.0 / +78.2 / +181.8 ps
   * - macro clock leads at the tree
     - 50.7 to 95.8 ps
