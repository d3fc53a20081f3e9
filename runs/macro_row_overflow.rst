Global route overflow over the macro row
========================================

The 1.2 GHz constraints (833 ps) were built to global route from the RTL,
once as the flow stood and then with each change below, at 4 threads. Each
figure is read off ``5_1_grt.odb``: the overflow is the router's count of
gcell edges over its derated capacity at the end of the step, the wire length
the step's metric, and the timing the line of ``flow/scripts/timing.tcl``
with ``MODE=func CLOCK_TREE_BUILT=1 ESTIMATE=global_routing``, one session a
corner. ``make congested_nets`` lists the nets on the edges that are over
(``flow/scripts/congested_nets.tcl``): a net counts where one of its guides
covers such a gcell on that layer.

The flow as it stood
--------------------

Global route ended with 73 edges over (94 before repair), all on M6, each by
one track and none short of tracks: 51 over the macro row, 22 in the core.
161 nets use them.

Over the macros M1 to M4 are obstructed, so M6 is the only horizontal layer.
The row is 33.6 um tall and holds 525 M6 tracks; the 13 M6 straps of the grid
take 78 and leave 447. Each VDD and VSS pair of M5 straps (every 5.4 um, 30
pairs across the row) carries a stack to M8 at every crossing with an M8
strap of its net, and each stack has an M6 pad 0.054 x 0.444 um, every
1.04 um along each strap, the two nets' pads 0.52 um apart. Across a pair
only 26 of the 447 tracks clear the pads of both nets; the router saw one or
two tracks after its 15% reserve on those edges, against seven elsewhere.

The 96 nets over the macro row:

===========================================  =====  =====================================================
cause                                        nets   example
===========================================  =====  =====================================================
staging write data: the write registers and   35    ``u_staging_buffer.u_data_sram_0._052_``, INVx3
their inverters sat beside the W port               ``u_data_sram_0._116_`` at (31.7, 39.0) to
registers (x 5 to 56, y 22 to 35)                   ``wdata_in[51]`` of ``u_data_sram_0.u_macro`` at
                                                    (50.4, 104.3)
tile table, written side: its                 38    ``u_tile_table._00375_``, ``rdata_out`` of
read-modify-write cells sat in the                  ``u_written_sram`` at (192.4, 92.3) to an AO32x1 at
north-east corner, behind the macro from            (205.2, 96.5); 23 write data, 8 read data, 4
its pins (23 write, 8 read, 4 address)              address, 2 logic, 1 clock
staging addresses and enables, each on the    18    ``u_staging_buffer._01886_``, INVx2 at (52.7, 102.5)
ten staging macros                                  to ``raddr_in[0]`` of four macros, x 50.4 to 85.8
clock                                          3    ``clknet_leaf_3_clk_trunk_07773``, BUFx12f at
                                                    (40.4, 70.3), 9 loads up to (161.1, 119.2)
APB pins on the north edge                     2    ``apb_pwdata[17]``, pin at (70.7, 122.5) to its
                                                    input buffer at (39.9, 117.9)
===========================================  =====  =====================================================

The 65 nets in the core were 19 write data (16 of the staging buffer), 17
read data (14 from the staging macros to the egress entries), 11 clock, 14
logic and 4 scan. The logic included the output inverters of sc\_ and st\_
ports: an output's register drives its port through an inverter, the port
band held only the inverter, and with the register left free, 273 of the
sc\_ and st\_ inverters ended more than 20 um along the edge from their pins
(``net2457``: ``_10071_`` at (66.7, 27.4) to its port buffer at
(117.9, 16.9)).

Changes
-------

* ``flow/scripts/macros.tcl``: each staging pair's write registers and their
  inverters (256 cells, 250 for the pair of the meta macro), and the cells on
  the tile-table macros' own pin nets (288), are held by global placement in
  a band under the channel that their pins face, 8.8 um wide and 7.9 to
  12.2 um deep, so that the group fills half of it.
* ``flow/scripts/pdn.tcl``: the stacks from M5 to M8 keep two rows of cuts
  (``-max_rows 2``); the M6 pads are 0.054 x 0.132 um and 269 of the 447
  tracks clear both nets' pads across a pair.
* ``flow/scripts/regions.tcl``: the register behind each output's driver
  joins its port band.
* ``flow/scripts/scan_order.py``: with the new placement the pclk sequence
  ended on ``u_apb_slave.u_response_gate.u_icg``, whose 32 flops are all first
  stages, and the stitcher stopped. The last branch that holds a plain flop
  now moves to the end; on the flop table of the flow as it stood the order
  is unchanged, byte for byte.

Results
-------

==============================================  ========  ==========  =========  ================
layout                                          overflow  row / core  wire (um)  setup SS (ps)
==============================================  ========  ==========  =========  ================
flow as it stood                                73        51 / 22     745,005    -12.5
bands under the pairs, staging only             55        36 / 19     not read   -20.2
bands under the pairs with the tile table       55        33 / 22     not read   not read
bands under the channels                        78        21 / 57     not read   not read
M5 pairs split to 2.7 um, no bands              54        49 / 5      749,902    not read
split pairs and channel bands                   22        2 / 20      768,464    -3.3
two rows of cuts, no bands                      31        30 / 1      737,508    not read
two rows of cuts and channel bands              8         0 / 8       755,470    -17.8
three rows of cuts and channel bands            22        1 / 21      758,730    not read
two rows, channel and port-register bands       3         0 / 3       751,409    +2.8
the same with the M5 pairs split                1         0 / 1       753,838    not read
==============================================  ========  ==========  =========  ================

Hold in the kept layout is +33.9 ps at SS and +14.9 ps at FF (+31.6 and
-3.1 ps in the flow as it stood); the router's own figures after its repair
are +1.7 ps setup and +15.0 ps hold (-15.2 and +10.6 ps). With both corners
in one session the timing line reads hold slow +33.9, fast +11.9 ps.

The overflow column counts edges, as the router does; for the channel bands
the flow's own line counted 75 congested gcells against 78 edges.

The split M5 pairs were not kept: at 2.7 um the VSS straps stand 0.06 to
0.54 um from the pin edges of ``u_data_sram_1``, ``u_data_sram_3``,
``u_acked_sram`` and ``u_data_sram_5``. A VSS strap more than about 0.75 um
east or 0.3 um west of its VDD strap lands within 0.2 um of some macro's pin
edge, and pin access there is untried without detailed routing.

The three edges left are in the egress area (x 115 to 137 um, y 32 to
42 um), two on M6 beside a VDD strap column and one on M2. Their 14 nets are
read data from the staging macros to the egress entries (6), clock branches
of the egress units (3), scan (3) and egress logic (2). The target of no
overflow is not met.

Drop
----

With 5.53 mW at the pins of each macro and 6.9 mW over the cells by area
(73.3 mW, the sign-off split), ``flow/scripts/ir_drop.tcl`` reads 10.95 mV
(VDD) and 10.73 mV (VSS) on the flow as it stood and 12.59 mV and 12.38 mV on
the kept layout; the share below M8 rises from 3.09 to 4.86 mV. The split
M5 pairs read 10.94 mV and 10.23 mV. These are estimates at a made-up split
of power; sign-off read 13.8 mV on VDD at the workload on route_12, and the
same 1.6 mV more gives about 15.4 mV of the 16.8 mV limit, so the drop check
must be run again.

Not run
-------

Detailed routing, sign-off, the shift mode's timing and the drop at the
workload's own power. On the kept layout ``make ci_place``, ``check_layout``,
``check_pin_order`` and ``check_vt`` pass; ``check_spares`` fails with 60
clusters of 55 planned, and the flow as it stood also placed 60 (its
placement log).
