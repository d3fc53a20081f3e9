===============================
Cowlitz-ASR integration notes
===============================

Cowlitz-ASR is delivered as a flat hard block, ``cowlitz_asr``, in ASAP7.
It fills a 2:1 slot of the SoC floorplan, 245.92 × 122.96 um (30,238 um²),
with its long edge facing the interconnect station to the south. The
outline was fixed as the slot at RTL freeze (specification, section RTL
freeze). Signals use M1 to M7. M8 and M9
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

Sign-off run ``signoff_6`` (layout ``route_8``, commit ``d25a0cb``) gives
the worst slack below, in ps, over the budgeted ports of each interface
(input: port to register, output: register to port). In ``shift`` mode
only the scan ports carry budgets. The path of every row, and the worst
path of each clock group, are in the document Timing of sign-off run
signoff_6, which the timing excerpt script writes from that run.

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
     - 48.0
     - 124.1
     - 21.9
     - 63.5
     -
     -
     -
     -
   * - ``m_axi_``
     - 50.8
     - 162.9
     - 34.9
     - 60.6
     -
     -
     -
     -
   * - ``sc_``
     - 66.9
     - 114.1
     - 24.5
     - 56.0
     -
     -
     -
     -
   * - ``st_``
     - 166.5
     - 103.9
     - 18.1
     - 55.4
     -
     -
     -
     -
   * - ``cm_``
     - 193.5
     - 134.4
     - 19.7
     - 67.8
     -
     -
     -
     -
   * - ``apb_``
     - 5187.6
     - 5723.9
     - 14.0
     - 60.2
     -
     -
     -
     -
   * - ``scan_``
     - 251.1
     - 268.3
     - 19.5
     - 45.2
     - 2652.6
     - 2666.8
     - 19.5
     - 45.2

Over all register paths the worst setup slack is +32.7 ps (``func``, SS)
and the worst hold slack +12.6 ps (FF, both modes).

Clocks and resets
=================

``clk`` is the 1.0 GHz core clock set by the interconnect, and ``pclk`` is
the 100 MHz APB clock, asynchronous to it. In ``shift`` mode both run at
200 MHz. ``clk`` enters at the middle of the north edge and feeds the
block's own tree. Modes, uncertainty and derates are given in the
specification, section Resets and modes.

``rst_n`` resets the core and ``presetn`` the APB slave. Both are active
low, may be asserted at any time relative to their clocks, and are
synchronized inside the block. The minimum reset length and the outcome of
each reset are given in the interface description, section Resets. The chip
must reset the port logic of the accelerator, the three targets and the
completion consumer together with ``rst_n``, and release ``rst_n`` only
after all of them are reset, as that section states under Integration rule
for rst_n. ``presetn`` resets the APB master with the slave.

Scan
====

The block has full scan in 16 chains from ``scan_in[i]`` to
``scan_out[i]``. Fifteen chains are on ``clk`` and one is on ``pclk``, and
the ``clk`` chains are balanced within 1% (1,249 or 1,250 flops each). Shift runs with ``scan_en`` and ``test_mode`` at 1
and both clocks at 200 MHz. The resets are synchronous and their
synchronizer flops sit in the chains, so the domain resets are set through
scan; no logic reads ``test_mode``. The scan flops have only an inverted output, so a chain
may invert the pattern it shifts. The chain report built with the layout
gives each chain's clock, length and end flops. Scan is inserted during
layout, so ``scan_out`` is tied low in the RTL and only the routed netlist
holds the chains. In functional use ``scan_en`` and ``test_mode`` must be
held at 0.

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

Sign-off run ``signoff_6`` measures the drop at the peak workload's power,
and ``make ir_map`` scales that run's power of every instance by 1.25 and
solves the grid again. Static drop in a resistive grid fed at fixed points
is linear in the currents: on ``route_7`` a run at 1.25 times read 1.25
times the unscaled run at every pin, within 1 uV.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Power
     - VDD
     - VSS
     - Limit
   * - 73.5 mW, the workload (sign-off)
     - 12.4 mV, 1.77%
     - 11.8 mV, 1.68%
     - 2.4%
   * - 91.9 mW, 1.25 times (``make ir_map``)
     - 15.5 mV, 2.21%
     - 14.7 mV, 2.10%
     - 3%

The workload's 73.5 mW at TT splits into 66.4 mW in the twelve macros,
3.1 mW in the clock tree and clock gates, and 3.9 mW in the other cells.
The worst points are at the ends of top rails beside the macros' clock
buffers, on VDD at (161.1, 119.6) um beside the metadata macro and on VSS
at (79.2, 119.3) um beside ``u_data_sram_2``. The map at 1.25 times is
``doc/ir_map.png``. These figures are estimates, because the macro's view
is typical only and its power was not characterized.

Hand-off views
==============

``make views`` builds the views below from the routed layout that sign-off
judged, after the ECO stage, under ``build/flow/views``. None of them is
committed.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - View
     - Contents
   * - GDS
     - The routed block merged with the standard-cell layouts. The kit
       provides no layout of ``fakeregfile_128x64``, so the macro instances
       are references that the chip's GDS merge must resolve.
   * - LEF
     - Abstract with the outline, every pin shape and layer, and
       obstructions on M1 to M9.
   * - Liberty
     - Timing model of the block at SS and at FF in ``func`` mode, each
       written in a session with only its own corner loaded.
   * - Netlist
     - Routed Verilog netlist with the scan chains, physical-only cells
       removed.
   * - SPEF
     - Extracted parasitics at SS, TT and FF. The kit has one set of
       extraction rules, so the three files hold the same values.
   * - SDC
     - The ``func`` and ``shift`` constraints as the block was timed. They
       name internal reference pins, so they serve timing of the block's
       netlist, not of the Liberty model.

The same target then reads the LEF, both Liberty views and the netlist
into a fresh session, as a chip team would, and checks that the LEF's pins,
the netlist's ports and the Liberty's pins agree in name, direction and bus
width (2,774 signal pins). It also times the SS model against the routed
netlist with its parasitics, for the worst port-to-register and
register-to-port path of each interface, and fails above 10 ps of
difference.

The timing model leaves out or changes the following:

- Its delay arcs carry no derate, while its check arcs include the block's
  5%. The chip must apply its own on-chip variation to the block's model,
  or it reads the outputs 22 to 34 ps optimistic at setup and 16 to 23 ps
  at hold.
- ``rst_n`` and ``presetn`` are bounded inside the block by a maximum
  delay that ignores clock latency. The model turns this into a setup arc
  that includes the latency, 262 ps and 141 ps optimistic, with no hold
  arc. The reset ports must be timed on the netlist.
- There is no model of ``shift`` mode. ``scan_en`` and ``test_mode`` have
  no arcs, so shift timing through the block needs the netlist, the SPEF
  and the ``shift`` constraints.
- The unread inputs and constant outputs of the interface description have
  no arcs.
- The model gives the earliest and latest clock arrival at the block's
  registers, not the mean arrival from which the port budgets are counted.

The timing of both modes and the IR map at 1.25 times the peak workload's
power, with that power stated, are given below and in the files named
there.

What is estimated
=================

- The kit's Liberty view of ``fakeregfile_128x64`` carries clock-pin
  power (1.345 pJ on each edge of ``rclk`` and ``wclk``, about 5.5 mW a
  macro at the peak workload), and sign-off counts it at the macro's supply
  pins. That is more than the 2.5 mW a macro that the requirement assigns,
  so the drop is judged at the larger figure. The view is typical only and
  its power was not characterized, so the block's power and every IR
  figure are estimates.
- The macros' Liberty is typical only. Their timing is derated by 10% at
  every corner, and the figures that rest on it are estimates.
- The cell count, flop count and outline are estimates from the plan until
  the first synthesis, and the outline is final only at RTL freeze.
- The peak power comes from the activity of the testbench's full-rate run,
  with random payload to all three targets at once.
