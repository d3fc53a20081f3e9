===============================
Cowlitz-ASR integration notes
===============================

Cowlitz-ASR is delivered as a flat hard block, ``cowlitz_asr``, in ASAP7.
It fills a 2:1 slot of the SoC floorplan, 245.92 × 122.96 um (30,238 um²),
with its long edge facing the interconnect station to the south. The
outline was fixed as the slot at RTL freeze (specification, section RTL
freeze). Release 1.4 is the 1.2 GHz speed grade, which also serves the
1.0 GHz bin. Release 1.7 changes the W-ready logic of the accelerator
port, the ``shift`` mode's constraints and the timing ECO, and lays the
block out again (``route_23``): every mask changes, and the outline, the
pins and their order are those of release 1.4, which sign-off checks
against the committed release 1.4 layout. Signals use M1 to M7. M8 and M9
carry the block's power grid over its whole area, so the chip must route
nothing across the block.

Pins and their order
====================

Every wide interface is on the south edge, so that it abuts the
interconnect station. The interfaces run from west to east in the station's
own order, and within each interface the bits of every bus ascend from west
to east. The south pins are on M5 and M7.

.. list-table::
   :header-rows: 1
   :widths: 10 40 20 15

   * - Order
     - Interface
     - Prefix
     - Pins
   * - 1
     - Accelerator AXI4 write slave
     - ``s_axi_``
     - 670
   * - 2
     - Memory AXI4 write master
     - ``m_axi_``
     - 661
   * - 3
     - System-cache write port
     - ``sc_``
     - 629
   * - 4
     - Stash port
     - ``st_``
     - 629
   * - 5
     - Completion messages
     - ``cm_``
     - 66

The north edge carries APB3 (``apb_``, 81 pins), ``clk``, ``pclk``,
``rst_n``, ``presetn``, ``scan_en``, ``test_mode``, ``scan_in[15:0]`` and
``scan_out[15:0]``, 119 pins in all. The ports and their behaviour are
defined in the interface description.

The pin order that the block is built to is kept in ``flow/pin_order.tsv``:
every pin or bus with its edge, its place in the west-to-east order of that
edge, its layers and how the edge is filled. The pin placement script reads
it, and the layout checks of CI and ``make signoff`` hold the placed and the
routed layout to it, edge, order and layer for every pin. The exact position
of every pin is in the LEF view.

Port timing
===========

The block is timed in ``func`` mode against the external delays below.
They are measured from the mean clock arrival at the block's registers,
with 0 ps as the minimum. Every port is driven by a ``BUFx4_ASAP7_75t_L``
and loaded with 4 fF. Every port is registered inside the block, so no path
runs straight through it.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Interface
     - Input delay
     - Output delay
   * - Accelerator (``s_axi_``)
     - 450 ps
     - 450 ps
   * - Memory (``m_axi_``)
     - 500 ps
     - 500 ps
   * - System cache (``sc_``)
     - 500 ps
     - 500 ps
   * - Stash (``st_``)
     - 550 ps
     - 550 ps
   * - Completion (``cm_``)
     - 450 ps
     - 450 ps
   * - APB (``apb_``)
     - 4 ns
     - 4 ns

The stash budget is the largest because the core clusters are farthest
from the block. The Liberty view gives the block's clock insertion delay,
which the chip's clock tree must balance against the neighbouring
blocks.

Timing at sign-off
------------------

Sign-off run ``signoff_29`` (layout ``route_23``, release 1.7, ``clk`` at
832 ps) gives the worst slack
below, in ps, over the budgeted ports of each interface (input: port to
register, output: register to port). In ``shift`` mode only the scan ports,
``scan_en`` among them, carry budgets. The path of every row, and the worst
path of each clock group, are in the document Timing of sign-off run
signoff_29, which the timing excerpt script writes from that run.

.. list-table::
   :header-rows: 1
   :widths: 20 10 10 10 10 10 10 10 10

   * - Interface
     - func SS setup in
     - func SS setup out
     - func FF hold in
     - func FF hold out
     - shift SS setup in
     - shift SS setup out
     - shift FF hold in
     - shift FF hold out
   * - ``s_axi_``
     - 35.3
     - 83.6
     - 15.3
     - 53.4
     -
     -
     -
     -
   * - ``m_axi_``
     - 35.4
     - 77.4
     - 12.8
     - 59.7
     -
     -
     -
     -
   * - ``sc_``
     - 36.7
     - 110.1
     - 21.3
     - 57.6
     -
     -
     -
     -
   * - ``st_``
     - 28.3
     - 72.7
     - 14.0
     - 50.6
     -
     -
     -
     -
   * - ``cm_``
     - 33.3
     - 80.2
     - 17.5
     - 65.7
     -
     -
     -
     -
   * - ``apb_``
     - 5211.0
     - 5765.0
     - 14.5
     - 57.8
     -
     -
     -
     -
   * - ``scan_``
     - 144.6
     - 157.5
     - 13.4
     - 65.4
     - 2332.9
     - 2658.3
     - 13.4
     - 65.4

Over all register paths the worst setup slack is +28.3 ps (``func``, SS,
at 832 ps, ``st_ack_error`` into ``u_egress_stash.ack_error``) and the
worst hold slack +12.8 ps (``func``, FF). In ``shift`` mode they are
+122.5 ps (SS, a ``pclk`` to ``clk`` crossing under its 832 ps bound) and
+12.9 ps (FF). ``scan_en``'s worst setup
is +2,332.9 ps at SS, at a clock gate's test enable.

Clocks and resets
=================

``clk`` is the core clock set by the interconnect, 1.2 GHz in the faster
bin and 1.0 GHz in the other, and ``pclk`` is
the 100 MHz APB clock, asynchronous to it. In ``shift`` mode both run at
200 MHz. ``clk`` enters at the middle of the north edge and feeds the
block's own tree. Modes, uncertainty and derates are given in the
specification, section Resets and modes.

``rst_n`` resets the core and ``presetn`` the APB slave. Both are active
low, may be asserted at any time relative to their clocks, and are
synchronized inside the block. Each reset acts only on edges of its own
clock, so the clock must run for the whole minimum length while the reset
is low. A reset with its clock stopped has no effect. The minimum reset
length and the outcome of each reset are given in the interface
description, section Resets. The chip must reset the port logic of the
accelerator, the three targets and the completion consumer together with
``rst_n``, and release ``rst_n`` only after all of them are reset, as that
section states under Integration rule for rst_n. ``presetn`` resets the APB
master with the slave.

Targets acknowledge, and the stash returns credits, without waiting for any
completion message, and the accelerator takes its B responses without
waiting for one (interface description, Target ports and Accelerator write
slave). A stash that frees its 12 beats only once their tile is complete
deadlocks the block on any tile of more than 12 stash beats, and an
accelerator that takes its B responses only after a tile's message does the
same once W is held back.

Scan
====

The block has full scan in 16 chains from ``scan_in[i]`` to
``scan_out[i]``. Fifteen chains are on ``clk`` and one is on ``pclk``, and
the ``clk`` chains are balanced within 1% (1,238 to 1,260 flops each).
From release 1.3 each chain runs through the flops of one clock-gate branch
together, and a lockup latch stands at each of its 436 changes of branch
(1,932 in release 1.2), so the patterns differ from release 1.2's. Shift runs with ``scan_en`` and ``test_mode`` at 1
and both clocks at 200 MHz. The resets are synchronous and their
synchronizer flops sit in the chains, so the domain resets are set through
scan; no logic reads ``test_mode``. The scan flops have only an inverted output, so a chain
may invert the pattern it shifts. The chain report built with the layout
gives each chain's clock, length and end flops. Scan is inserted during
layout, so ``scan_out`` is tied low in the RTL and only the routed netlist
holds the chains. In functional use ``scan_en`` and ``test_mode`` must be
held at 0.

``scan_en`` may change between shift and capture with 40% of the 5 ns
shift period (2.0 ns) outside the block against either clock, and every
path from it is bounded to one shift period. ``make scan_enable_timing``
on the sign-off runs of the base's release 1.7 and the derivative's
release 1.7.1 gives its worst slack at the scan
flops' scan-enable pins and the clock gates' test-enable pins, over SS,
TT and FF:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Design, run
     - flops setup
     - flops hold
     - gates setup
     - gates hold
   * - base, ``signoff_29``
     - +2,357.0 ps (SS)
     - +25.8 ps (FF)
     - +2,332.1 ps (SS)
     - +85.2 ps (FF)
   * - derivative, ``rf64_signoff_11``
     - +2,178.6 ps (SS)
     - +41.8 ps (FF)
     - +2,210.6 ps (SS)
     - +102.0 ps (FF)

Every one of the 18,870 (derivative 18,880) scan-enable pins and 469
(derivative 519) test-enable pins has a timed path; the spare flops' pins
are tied low.

Stash credits
=============

The stash of the core cluster must hold 12 beats. The block's stash credit
counter is reset to 12 (STASH_CREDITS, 16 up to release 1.1), and it sends
a beat only while it holds a credit. The stash must return no more credits
than it has received beats. A stash that returns each credit on
``st_credit`` at most 10 cycles after its beat keeps one beat a cycle
(interface description, section Throughput and latency).

Spare cells
===========

The layout carries 55 clusters of spare cells for a metal-only fix, each
within reach of every logic cell around it. The specification, section
Spare cells, lists what a cluster holds and where the clusters stand. An ECO
script finds them by name: instances are ``spare_CLUSTER_KIND_INDEX`` (for
example ``spare_31_flop_0``) and each cluster's tie net is
``spare_CLUSTER_tie_low``. They are locked and marked ``dont_touch``, and
every one keeps the cell and place it was given before repair.

Every spare input is tied low through the tie-low cell of its cluster, and
every output except the tie cells' is left open. The two spare flops of a
cluster are ``SDFHx1`` cells like those of the chains, with ``CLK``, ``D``,
``SI`` and ``SE`` all on the tie net. The clock is tied low so that the
flops take no clock-tree load and no clock power, and so that the tree's
skew and the hold repair were built without them. ``SE`` and ``SI`` are
tied low and the flops are on no chain, so that the chain lengths, the
chain order and the scan patterns stay the same whether a spare flop is
used or not. A fix that uses a spare flop must move its ``CLK`` to a nearby
leaf net of the clock tree and its ``D`` to the new logic. Such a flop is
then functional but unscanned, unless the fix also stitches it into a
chain, which changes that chain's length and its patterns.

Releases 1.3 and 1.4 placed the clusters again, of the same kinds and
counts as before, and all 1,210 spares are unused. (Release 1.2 had used
four spares of cluster 30 for the stash credit change; later releases
build that change from the RTL.) The release 1.4 layout, its floorplan,
placement, chain files and netlist are committed in ``eco/release_1_4`` as
the start of the next metal-only fix, with their SHA-256.

Power and bumps
===============

The block has one supply pair, ``VDD`` and ``VSS``, fed only from the
package bumps that lie inside its outline. The bump grid and the IR budget
are given in the specification, section Power grid. The block's origin must
sit on a bump site of VDD parity in the SoC's bump array, so that the
block's eight bumps carry 4 VDD and 4 VSS where its grid expects them. The
block has no power ring and no power switch.

The peak workload's power and the static drop budget are derived in the
specification, section IR-drop budget. The block has one level and takes
the whole drop limit for its own grid, so the chip's drop up to the bumps
must be budgeted separately.

Static drop
-----------

Sign-off run ``signoff_29`` measures the drop on ``route_23`` at the peak
workload's power: the full-rate window of the workload run at 1.2 GHz
(832 ps), where every macro is written and read every cycle. ``make
ir_map`` scales that run's power of every instance by 1.25 and solves the
grid again. Static drop in a resistive grid fed at fixed points is linear
in the currents: on ``route_7`` a run at 1.25 times read 1.25 times the
unscaled run at every pin, within 1 uV.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Power
     - VDD
     - VSS
     - Limit
   * - 109.4 mW, the full-rate window at 1.2 GHz (sign-off)
     - 13.4 mV, 1.91%
     - 12.6 mV, 1.79%
     - 2.4%
   * - 136.7 mW, 1.25 times (``make ir_map``)
     - 16.7 mV, 2.39%
     - 15.7 mV, 2.24%
     - 3%

The window's 109.4 mW at TT splits into 81.6 mW in the twelve macros,
6.0 mW in the clock tree and clock gates, and 21.7 mW in the other cells.
The worst points lie at macro clock buffers north of the row: on VDD at
(133.3, 119.1) um by ``u_data_sram_6`` and on VSS at (107.2, 119.3) um by
``u_data_sram_4``. Each macro is fed through six M5 strap pairs of its own
since release 1.5.1; before, the same window read 2.41% on VDD at the
macro ``u_data_sram_8``. Over the whole workload run, with its reset,
programming and drain, release 1.5's layout drew 88.1 mW (``signoff_22``). The map at 1.25 times is
``doc/ir_map.png``. These figures are estimates, because the macro's view
is typical only and its power was not characterized.

Hand-off views
==============

``make views`` writes the views below from the routed layout that sign-off
judged, after the ECO stage, into ``build/flow/views``. The text views are
committed in ``views/``, and sign-off rebuilds them from the layout and
compares the two. Each committed view starts with a line saying that it was
generated by ``make views`` (``flow/scripts/views.tcl``) from the routed
layout, and the timing models name ``flow/scripts/derate_model.py`` there
too. No view holds a program name, a date or an absolute path, so the same
layout gives the same bytes. The GDS and the SPEF stay in the build.
``SHA256SUMS`` in the build folder gives the SHA-256 of every view, and the
release record carries those of the GDS and the SPEF.

The committed views are those of release 1.7, written from ``route_23``,
and sign-off run ``signoff_29`` rebuilt all nine text views equal to them.
The derivative's views are built by ``make DESIGN=rf64 views`` from its own
layout and committed in ``views/rf64``, with the same files and contents on
its own outline (section Derivative with 64-entry register files).

.. list-table::
   :header-rows: 1
   :widths: 11 21 44 24

   * - View
     - File
     - Contents
     - Left out
   * - LEF
     - ``views/cowlitz_asr.lef``
     - The outline, 245.92 × 122.96 um. The 2,774 signal pins, each with
       the shape, layer and place of its pin in the routed DEF. ``VDD`` and
       ``VSS`` as the M9 straps on which the bumps land. Obstructions over
       the whole outline on M1 to M8 and on the threshold-voltage layers.
       On M9 the obstruction is a frame round the supply mesh, 0.04 um (the
       layer's minimum spacing) clear of every supply pin shape, so that
       the chip joins the pins on M9 over the mesh.
     - Antenna figures.
   * - Liberty
     - ``views/cowlitz_asr_func_ss.lib``, ``_func_tt.lib``,
       ``_func_ff.lib``, ``_shift_ss.lib``, ``_shift_ff.lib``
     - One timing model a mode and corner, with the block's derate in every
       arc, described below.
     - Arcs on ``rst_n``, ``presetn``, ``test_mode``, ``scan_en`` (in
       ``func``) and the unread and constant pins. The mean clock arrival.
       Power figures.
   * - Netlist
     - ``views/cowlitz_asr.v.gz``
     - The routed Verilog netlist with the scan chains and the spare cells,
       compressed with ``gzip -n``.
     - Physical-only cells.
   * - SDC
     - ``views/cowlitz_asr_func.sdc``, ``views/cowlitz_asr_shift.sdc``
     - The constraints of each mode as the block was timed on this layout.
       Each port delay names a register clock pin near the mean clock
       arrival as its reference, so the files serve timing of the netlist.
     - Anything for timing the models.
   * - GDS
     - build only
     - The routed block merged with the standard-cell layouts, written
       without time stamps. Its SHA-256 is in the release record.
     - The layout of ``fakeregfile_128x64``, which the kit does not
       provide. The macro instances are references that the chip's GDS
       merge must resolve.
   * - SPEF
     - build only
     - Extracted parasitics at SS, TT and FF, written as
       ``cowlitz_asr_ss.spef``, ``_tt`` and ``_ff``. Their SHA-256 is in the
       release record.
     - A second extraction. The kit has one set of extraction rules, so
       the three files hold the same values.

Timing models
-------------

Each model is written in a session with only its own corner loaded, from
the mode's constraints without ``set_driving_cell``, since the port drivers
are the chip's. In ``func`` mode the ports carry the budgets of Port
timing. In ``shift`` mode the scan ports, ``scan_en`` among them, carry
40% of the 5 ns shift period, and the functional inputs carry setup arcs of the 5 ns bound that
the ``shift`` constraints give them, with no hold arcs. The clock-to-output
arcs of the functional outputs are present in both modes.

Every model carries the block's own on-chip-variation derate in all of its
arcs (see Derate), and leaves out the following:

- arcs on ``rst_n`` and ``presetn`` (see Resets);
- arcs on ``test_mode``, which is held by case analysis in both modes, on
  ``scan_en`` in the ``func`` models, where it is held at 0, and on the 51
  unread inputs and constant outputs of the interface description: 55
  signal pins in all in ``func`` and 54 in ``shift``, whose models carry
  setup and hold arcs from ``scan_en`` to ``clk`` and ``pclk``;
- the mean clock arrival at the block's registers, from which the port
  budgets are counted. The models give the earliest and latest clock
  insertion delay instead;
- path exceptions given with ``-to`` or ``-through``. Inside the block
  these are the bounds between ``clk`` and ``pclk``, and in ``shift`` mode
  the 5 ns bound on the functional outputs.

Derate
------

The block is signed off with a derate of 0.95 early and 1.05 late on every
cell and net, and 0.90 and 1.10 on the macros, and the timing models carry
the same derate in every arc. The check arcs (setup, hold, pulse width and
period) are written with the derate loaded, so a setup arc holds the
block's late data against its early clock and a hold arc the reverse. The
writer leaves the delay arcs as they would be without it, so
``make views`` then scales every late clock-to-output table by 1.05 and
every early one (the groups with an ``sdf_cond``) by 0.95, and the clock
insertion arcs (``max_clock_tree_path`` and ``min_clock_tree_path``) the
same way. Transitions and capacitances are left as written. Read without
any derate, each model of the current layouts lies within 4.0 ps
(``route_23``) and 4.7 ps (``rf64_route_7``) of the routed netlist under the
block's derated sign-off on every interface, setup and hold, at every
corner and in both modes (the views check of ``make views``).

A single factor is exact for these arcs. Every cell and net between the
clock port and an output port is derated by 5% in sign-off, and no macro
lies on a path to or from a port. The derate scales each stage's delay and
not its slew, so the whole path scales by the same factor at every point of
the table. The chip's wire and pins on the port are the table's index and
stay outside the block.

The chip therefore applies no derate to the model. It derates its own
cells and nets, the nets to and from the block's pins and the cells that
drive them included, and exempts the block's cell after its own derate is
set::

  set_timing_derate -cell_delay -early 1.0 [get_lib_cells */cowlitz_asr]
  set_timing_derate -cell_delay -late 1.0 [get_lib_cells */cowlitz_asr]
  set_timing_derate -cell_check -early 1.0 [get_lib_cells */cowlitz_asr]
  set_timing_derate -cell_check -late 1.0 [get_lib_cells */cowlitz_asr]

On-chip variation is then counted once inside the block, by the model, and
once outside it, by the chip. Under a chip derate of 5% on all cell
delays, checks and nets, with these lines, each model reads within 0.01 ps
of its reading without any derate. A chip that derates the model anyway
counts the block's variation twice. With a check derate it also moves the
input hold checks the wrong way, because each folds the block's early clock
insertion into one value. The table gives how far such a derate moved the
worst slacks of the models of ``route_9`` (release 1.1) over the
interfaces, in ps, pessimistic unless marked as optimistic; it was not
measured again. A derate of the delays alone moves the outputs the same and
leaves the input checks as they are: on the base's models of ``route_23``
in ``func``, the views check reads the outputs 18.5 to 33.9 ps (setup) and
13.0 to 22.9 ps (hold) pessimistic at SS, 13.0 to 24.5 and 9.1 to 16.3 ps
at TT, and 9.9 to 19.4 and 6.8 to 12.9 ps at FF, and the inputs within
5.4 ps.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Chip derate on the model
     - SS
     - TT
     - FF
   * - Outputs at setup
     - 20.4 to 36.5
     - 14.1 to 26.8
     - 10.5 to 21.6
   * - Outputs at hold
     - 14.2 to 23.6
     - 10.1 to 17.0
     - 7.8 to 13.4
   * - Inputs at setup
     - 0.5 to 30.6
     - 0.1 to 20.2
     - 0.1 to 14.5
   * - Inputs at hold
     - 5.7 to 12.7 optimistic
     - 4.5 to 9.9 optimistic
     - 3.6 to 8.3 optimistic

Resets
------

``rst_n`` and ``presetn`` are asynchronous and reach only the first stage
of a two-flop synchronizer in their own domain (``clk`` and ``pclk``). The
models carry them as pins without timing arcs, so no setup or hold check
of the chip ends at them through a model. The block bounds the path from
each port to its first stage to one functional ``clk`` period, 832 ps in
the constraints, with ``set_max_delay -ignore_clock_latency``, and gives it
no hold relation. At SS with the block's derate (``make reset_paths`` on
the sign-off runs ``signoff_29`` and ``rf64_signoff_11``), the
block's part of that bound, its arrival at the first stage with the stage's
setup time and the 30 ps setup uncertainty, is:

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - Design
     - Port
     - Arrival at the first stage
     - Part of the 832 ps bound
   * - base
     - ``rst_n``
     - 70.5 ps
     - 115.6 ps
   * - base
     - ``presetn``
     - 49.3 ps
     - 85.9 ps
   * - derivative
     - ``rst_n``
     - 88.5 ps
     - 132.7 ps
   * - derivative
     - ``presetn``
     - 37.5 ps
     - 73.1 ps

So 699.3 ps of each path is left for the chip, from its reset source to
the block's pin. The chip bounds its part to 690 ps the same way (``u_asr``
stands for the block's instance)::

  set_max_delay -ignore_clock_latency 690 -to [get_pins {u_asr/rst_n u_asr/presetn}]

With it each whole path, the chip's part and the block's, stays inside
one functional ``clk`` period of 832 ps, as the synchronizer's first stage
assumes, with 9.3 ps to spare on the derivative's ``rst_n``. No hold
constraint is needed, because the pins have no check.

Checks
------

``make views`` then reads the views into fresh sessions, as a chip team
would, and fails on any of the following:

- a view missing, a sum in ``SHA256SUMS`` that differs, or a committed
  view that names a program, holds a date or an absolute path, or lacks
  its first line;
- a pin whose name, direction or bus width differs between the LEF, any
  model and the netlist;
- a LEF signal pin unlike the routed DEF's in shape, layer or place, or an
  outline unlike the die;
- a bump feed point of the sign-off power sources that lies on no LEF pin
  shape of its net and layer;
- a routed layer (signal, or supply without a pin) that the LEF's
  obstructions do not cover over the whole outline;
- an obstruction that overlaps a supply pin shape of its layer or lies
  closer to one than the layer's minimum spacing, and a chip M9 wire laid
  over a ``VDD`` stripe that meets the block's obstruction when the LEF is
  read into a top with only the technology LEF beside it;
- an arc on ``rst_n`` or ``presetn`` in any model;
- a model that, read without derate, differs by more than 10 ps from the
  routed netlist with its parasitics under the block's derate, on the worst
  setup or hold path of any interface;
- a model whose delay arcs do not carry the constraints' derate, judged by
  its first line, by its note of the factors and by the ratio of its output
  arrivals to the netlist's, both without derate, which must lie within a
  quarter of the derate of each factor;
- a model that, under a chip derate of all delays and checks and the four
  lines above, reads more than 0.01 ps away from its reading without
  derate, or that the chip derate does not move without them.

The timing of both modes and the IR map at 1.25 times the peak workload's
power, with that power stated, are given below and in the files named
there.

Derivative with 64-entry register files
=======================================

The derivative ``cowlitz_asr_rf64`` is a hard block of its own for an SoC
that offers only the register file ``fakeregfile_64x64``. It has the same
top module ``cowlitz_asr``, the same ports, pin edges, pin order and pin
layers, the same clocks, resets, modes, scan chains and port budgets, and
the same behaviour at its ports, so every section above holds for it but
for the items below. Its views are committed in ``views/rf64``; its
release 1.7.1 layout is ``rf64_route_7``, release 1.7's ``rf64_route_6``
after a power recovery stage that gave logic cells with setup slack to
spare a higher threshold voltage on the same footprint and wires. The
layout starts of releases 1.5 to 1.6 stay in ``eco/rf64_release_1_5``,
``eco/rf64_release_1_5_1`` and ``eco/rf64_release_1_6``, outside the
build; no start of release 1.7 or 1.7.1 is committed.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - ``cowlitz_asr_rf64``
     - ``cowlitz_asr``
   * - outline (SoC slot)
     - 267.52 × 133.76 um (35,783 um²), core 258.768 × 129.600 um
     - 245.92 × 122.96 um (30,238 um²)
   * - register files
     - 24 banks of ``fakeregfile_64x64`` in one row along the north edge
       and two pairs under its east end
     - 12 ``fakeregfile_128x64`` in a row centred on the north edge
   * - bumps inside the outline
     - 10, five of each net, at x = 50 to 250 um and y = 50 and 100 um
     - 8, four of each net
   * - power in the full-rate window (TT, estimate)
     - 114.8 mW, 81.4 mW of it in the banks (``rf64_signoff_11``)
     - 109.4 mW, 81.6 mW of it in the macros (``signoff_29``)
   * - static drop in the window, VDD / VSS
     - 2.15% / 1.49%
     - 1.91% / 1.79%
   * - static drop at 1.25 times, VDD / VSS
     - 2.67% / 1.86% at 143.5 mW
     - 2.39% / 2.24% at 136.7 mW

Pins. The south pins spread over the core width and the north clusters sit
at the same fractions of the die width as in the base, so every pin keeps
its edge, its layer and its place in the order, and moves along its edge
with the wider die. The LEF gives each pin's place.

Bumps. The block's origin must sit on a bump site of VDD parity, as for
the base; the ten bumps inside the outline then carry five VDD and five
VSS where the grid expects them. The feed points are in
``signoff/power_sources_rf64.toml``.

Power. The grid has the base's pattern over the larger outline, with M9
running VDD, VDD, VSS over the core's west 59.6 um (the LEF's M9 supply
pins follow it). Each bank's
``rclk`` and ``wclk`` come through a clock gate of their own that passes an
edge only for an access of that port and bank (48 gates, ICGx5 beside each
bank), and the register file's Liberty charges 1.345 pJ on every clock
edge. The banks therefore draw clock power only on the cycles in which
they are accessed, where the base's macros see every edge, idle or not. In
the full-rate window every memory is accessed every cycle, and bank 0 of
each staging memory takes about two thirds of its accesses (4.48 mW against
2.31 mW).

Clock gates of the banks. In ``shift`` mode (``scan_en`` at 1) every bank
sees every edge and the banks' contents are lost, as the base's macros'
are. In functional use the gates' test enable is ``scan_en``, held at 0.
The gates and the buffer that drives each bank's two gates sit beside the
bank, on the macros' early clock branch.

Timing. The derivative is signed off at the same period, 832 ps at SS,
with the same port budgets. Its hand-off Liberty models differ from the
base's in their arcs' figures, so the chip must time it with its own
views.

What is estimated
=================

- The kit's Liberty view of ``fakeregfile_128x64`` carries clock-pin
  power, 1.345 pJ on each edge of ``rclk`` and ``wclk``, and sign-off
  counts it at the macro's supply pins. That is about 6.8 mW a macro in the
  full-rate window at 1.2 GHz, and the twelve macros draw 81.6 mW of the
  window's 109.4 mW (``signoff_29``, release 1.7). It is more than the
  2.5 mW a macro that the requirement assigns, so the drop is judged at the
  larger figure. The view is typical only and its power was not
  characterized, so the block's power and every IR figure are estimates.
  The drop maps at 1.25 times are ``doc/ir_map.png`` (base) and
  ``doc/ir_map_rf64.png`` (derivative). The release record
  ``runs/release_1_5_1.rst`` gives the window, the accesses of each memory,
  power by group and the grid trials.
- The macros' Liberty is typical only. Their timing is derated by 10% at
  every corner, and the figures that rest on it are estimates.
- The cell count, flop count and outline are estimates from the plan until
  the first synthesis, and the outline is final only at RTL freeze.
- The peak power comes from the activity of the testbench's full-rate run,
  with random payload to all three targets at once.
