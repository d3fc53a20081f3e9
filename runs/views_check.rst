Hand-off views read as a new user
=================================

``make views`` ran inside ``make signoff`` on ``route_8`` (run
``signoff_6``, commit ``d25a0cb``). It wrote ten views: GDS, LEF, the
routed netlist, Liberty at SS and FF in ``func`` mode, SPEF at SS, TT and
FF, and the SDC of ``func`` and ``shift``. Each Liberty view was written in
a session with only its own corner loaded, from the ``func`` constraints
without ``set_driving_cell``.

The check then read the LEF, both Liberty views and the netlist into a
fresh session::

  PASS files: 10 views in build/flow/views
  PASS pins: names, directions and bus widths agree (lef 2774, slow 2774, fast 2774, netlist 2774)
  PASS timing: model within 10 ps of the netlist on every interface

Port timing at SS
-----------------

The SS model in a wrapper and the routed netlist with its SS parasitics were
both timed under the ``func`` constraints. The budgets are counted from the
clock port edge in both sessions, because the model has no registers to take
a mean arrival from, so the slacks are lower than sign-off's by the mean clock
arrival (341.4 ps on ``clk``, 172.8 ps on ``pclk``). Worst slack in ps;
the difference is model minus netlist, positive where the model is
optimistic.

==========  ====  ===========  =======  ==========  ==========  =======  ==========
interface   path  setup model  netlist  difference  hold model  netlist  difference
==========  ====  ===========  =======  ==========  ==========  =======  ==========
s_axi\_     in    405.5        405.5    -0.0        -246.1      -246.1   +0.0
s_axi\_     out   -251.1       -250.6   -0.5        451.8       452.0    -0.2
m_axi\_     in    417.1        418.0    -0.9        -228.6      -229.2   +0.6
m_axi\_     out   -214.4       -213.6   -0.8        444.6       444.8    -0.1
sc\_        in    429.9        430.4    -0.5        -241.1      -241.3   +0.2
sc\_        out   -275.1       -274.4   -0.8        444.9       445.0    -0.1
st\_        in    531.9        532.2    -0.2        -250.9      -251.1   +0.2
st\_        out   -283.1       -282.6   -0.5        438.2       438.3    -0.1
cm\_        in    534.3        534.4    -0.1        -245.8      -245.8   -0.0
cm\_        out   -243.2       -242.2   -1.0        466.5       466.6    -0.1
apb\_       in    5364.9       5365.0   -0.1        -119.6      -120.0   +0.4
apb\_       out   5538.4       5539.2   -0.8        293.3       293.1    +0.2
scan        in    610.7        610.5    +0.2        -269.0      -271.7   +2.7
scan        out   -106.8       -106.3   -0.4        351.2       350.7    +0.4
rst_n       in    1209.6       922.7    +286.9      none        none
presetn     in    1065.8       912.7    +153.1      none        none
==========  ====  ===========  =======  ==========  ==========  =======  ==========

The largest judged difference is +2.7 ps on scan-input hold, where the model
lumps the routed port net into one pin capacitance.

Differences found
-----------------

- ``rst_n`` and ``presetn`` are bounded in the block by a maximum delay that
  ignores clock latency. The model turns it into a setup arc that includes
  the latency, 287 ps and 153 ps optimistic, with no hold arc. They are
  shown and not judged, and the integration notes tell the chip to time
  them on the netlist.
- The model's delay arcs carry no derate while its check arcs include the
  block's 5%. A session without the chip's own derate on the model read the
  outputs 22 to 34 ps optimistic at setup and 16 to 23 ps at hold (measured
  on ``route_7``).
- Writing the model with and without ``set_driving_cell`` gave the same SS
  file here, so the driving cell's effect on every arc was not seen.
- There is no ``shift`` model, and the unread inputs and constant outputs
  have no arcs.
- Once a Liberty view of the block is read, the session reports the LEF's
  pin directions from the Liberty, so the check lists the LEF pins before it
  reads any Liberty.

Not checked
-----------

The FF model is checked for its pins only, not timed. The three SPEF files
hold one extraction, because the kit has one set of rules. The GDS is only
checked to exist, and the LEF's geometry is not compared with the DEF.
