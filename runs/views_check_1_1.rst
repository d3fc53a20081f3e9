Hand-off views for a chip team
==============================

The first check of the hand-off views (Hand-off views read as a new user)
left the reset arcs optimistic, the derate on the check arcs only, the FF
model untimed, no ``shift`` model and the LEF unchecked. ``make views`` now
writes five timing models (``func`` at SS, TT and FF, ``shift`` at SS and
FF) and the committed text views, and its check reads all of them. Every
arc of the models now carries the block's own derate, and the chip applies
none to them. This record is of ``route_9``, the ECO stage's
``6_final.odb`` with the 55 spare-cell clusters (Spare cells), whose views
``make views`` wrote into ``build/flow/views``. The views step took about
70 s and the check 39 s. Figures marked as ``route_8`` were measured once
on that layout, before the spares, and were not repeated.

::

  PASS files: 14 views and SHA256SUMS in $(VIEWS)
  PASS sums: SHA256SUMS lists the 14 views and every sum matches
  PASS marks: the 9 committed views name no program or absolute path, carry no date and start with the make views line
  PASS pins: names, directions and bus widths agree (lef 2774, func_ss 2774, func_tt 2774, func_ff 2774, shift_ss 2774, shift_ff 2774, netlist 2774)
  PASS lef_pins: the 2774 signal pins of the LEF match the DEF in shape, layer and place, and the outline is the die's
  PASS lef_supplies: 760 VDD and 730 VSS feed points of power_sources.toml lie on LEF pin shapes of their net (M9)
  PASS lef_obstructions: obstructions cover the outline on every routed layer (M1, M2, M3, M4, M5, M6, M7, M8); supply pins on M9
  PASS resets: rst_n and presetn are pins without arcs in the 5 models
  PASS timing: each model without derate within 10 ps of the netlist with the block's derates on every interface
  PASS derate: the delay arcs of the 5 models carry the constraints' derate (late and early 1.05 and 0.95)
  PASS exempt: under the chip's derate of delays and checks with 1.0 on the model's cell each model reads as without derate, within 0.01 ps

Resets
------

``rst_n`` and ``presetn`` are asynchronous and reach only the first stage
of their synchronizers, so the models are now written with a false path
from both ports. They remain pins of every model with no timing group. The
block's own bound, from the netlist with the block's derate::

  views: func_ss rst_n reaches u_core_reset.first_stage$_DFF_P_/D in 40.9 ps with the block's derate, 922.9 ps inside its bound
  views: func_ss presetn reaches u_apb_reset.first_stage$_DFF_P_/D in 53.9 ps with the block's derate, 908.6 ps inside its bound

The integration notes give the chip a ``set_max_delay -ignore_clock_latency``
of 900 ps to the two pins. A session with the SS model of ``route_8`` in a
wrapper took it as a path delay endpoint at each pin.

Derate
------

On ``route_8``, a model written without any derate, for the chip to derate
as one of its own cells, left every input check arc 8 to 42 ps optimistic
against the block's derated sign-off. A setup or hold arc folds the block's
early clock insertion and its late data delay into one value, which a cell
delay derate at the chip does not reach, and a check derate there moves it
the wrong way.

Each model is now written with the derates loaded as the mode's constraints
set them, 5% on cells and nets and 10% on the macros, so that the writer
puts them into the check arcs. On ``route_8``, models written with a late
derate of 1.5 and with none had identical delay arcs, so the writer cannot
carry a derate into those. While the constraints are read, ``views.tcl``
notes the derates set on the whole block and stops unless cells and nets
share one early and one late factor. After the model is written,
``derate_model.py`` scales the ``cell_rise`` and ``cell_fall`` tables of
every late clock-to-output group by the late factor (1.05) and of every
early one by the early factor (0.95), and the ``max_clock_tree_path`` and
``min_clock_tree_path`` groups likewise. Transitions, capacitances and
check arcs are left as written. Each model has 4,000 such groups, 1,998
clock-to-output pairs and the four clock insertion groups.

The writer notes that early times stand in the groups with an ``sdf_cond``.
In each of the five models every clock-to-output pair has one group with an
``sdf_cond`` and one without, and the one with it is the faster at every
point of both tables, each interpolated to the other's index, by 12.2 ps or
more at SS and 5.4 ps or more at FF, as the writer gives them before the
derate. The script stops on a pin whose groups do not pair up or whose
early table is the slower one.

A single factor is exact for the output arcs. In the block's sign-off every
cell and net from the clock port to an output port (the clock tree, the
launching register, the logic, and the port's driver and net) is derated by
the same 5%. No macro lies on such a path. In a session of the SS netlist
of ``route_8``, no path ran from the 768 outputs of the 12 macros to an
output port, or from an input port to a macro. The derate scales each
stage's delay but not its slew, so the whole path scales by 1.05 at every
slew and load, and linear interpolation in the table keeps the ratio. The
port's load is the table's index, and the chip's wire beyond the port is
timed and derated by the chip. Measured, the models' output arrivals
without derate are 1.050 to 1.052 times the netlist's late and 0.950 to
0.953 times early, and their output slacks lie within 0.7 ps of the netlist
under the block's derate. The same holds for the clock insertion arcs,
whose paths hold only clock buffers and nets. If cells and nets were
derated differently, or a macro lay on a port path, one factor would no
longer be exact, which is why the views step stops on the first and the
check compares every interface.

On ``route_8``, against the models of that layout written without derate,
the arcs moved as follows, in ps. The delay arcs are the earlier values
times the factor, to within the 0.005 ps of rounding, and the transitions
are unchanged.

=====================  ====================  ====================
arcs                   SS (median)           FF (median)
=====================  ====================  ====================
setup                  +11 to +47 (+25)      +6 to +25 (+15)
hold                   +11 to +35 (+26)      +6 to +20 (+15)
minimum period         +41 to +60            +21 to +38
minimum pulse width    +16 to +38            +9 to +15
delay, late            +15 to +57 (+32)      +8 to +41 (+17)
delay, early           -15 to -55 (-31)      -8 to -40 (-16)
transition             0                     0
=====================  ====================  ====================

The chip therefore sets no derate on the block's library cell, after its
own derate is set::

  set_timing_derate -cell_delay -early 1.0 [get_lib_cells */cowlitz_asr]
  set_timing_derate -cell_delay -late 1.0 [get_lib_cells */cowlitz_asr]
  set_timing_derate -cell_check -early 1.0 [get_lib_cells */cowlitz_asr]
  set_timing_derate -cell_check -late 1.0 [get_lib_cells */cowlitz_asr]

The check times each model in a wrapper under a chip derate of 5% on all
cell delays, checks and nets, first alone and then with these lines. With
them every model reads within 0.01 ps of its reading without derate. The
session leaves out the constraints' port drivers, which stand for the
chip's cells and take its derate. Without the lines, the chip's derate
moves the model's worst slacks as below, in ps over the interfaces of both
modes, pessimistic unless marked. A derate of the delays alone moves the
outputs the same and leaves the input checks as they are.

=====================================  ============  ============  ============
chip derate on the model               SS            TT            FF
=====================================  ============  ============  ============
outputs at setup                       20.4 to 36.5  14.1 to 26.8  10.5 to 21.6
outputs at hold                        14.2 to 23.6  10.1 to 17.0  7.8 to 13.4
inputs at setup                        0.5 to 30.6   0.1 to 20.2   0.1 to 14.5
inputs at hold, optimistic             5.7 to 12.7   4.5 to 9.9    3.6 to 8.3
=====================================  ============  ============  ============

Model against netlist
---------------------

Worst slack in ps, of each model read without derate against the routed
netlist under the block's derate as sign-off times it, with the budgets
counted from the clock port edge in both sessions. Sign-off counts them
from the mean clock arrival, 359.8 ps (``clk``) and 174.3 ps (``pclk``)
later at SS, 266.9 and 128.6 ps at TT, 214.7 and 102.4 ps at FF. The
difference is model minus netlist, positive where the model is optimistic.

``func`` at SS:

=========  ====  ===========  =======  ==========  ==========  =======  ==========
interface  path  setup model  netlist  difference  hold model  netlist  difference
=========  ====  ===========  =======  ==========  ==========  =======  ==========
s\_axi\_   in    461.0        460.3    +0.6        -257.8      -258.2   +0.4
s\_axi\_   out   -221.6       -221.5   -0.2        469.7       469.7    +0.0
m\_axi\_   in    435.5        435.6    -0.0        -247.0      -248.0   +0.9
m\_axi\_   out   -231.9       -231.8   -0.1        454.3       454.0    +0.3
sc\_       in    443.0        442.5    +0.4        -252.9      -254.0   +1.1
sc\_       out   -245.0       -244.8   -0.2        455.8       455.6    +0.2
st\_       in    534.8        534.5    +0.3        -250.1      -250.9   +0.9
st\_       out   -303.2       -303.0   -0.2        453.5       453.4    +0.1
cm\_       in    554.4        553.9    +0.4        -266.0      -266.5   +0.4
cm\_       out   -224.0       -223.4   -0.6        475.6       475.4    +0.2
apb\_      in    5363.9       5363.3   +0.6        -122.8      -124.1   +1.3
apb\_      out   5544.2       5544.5   -0.2        291.1       290.5    +0.7
scan       in    586.3        585.7    +0.7        -269.6      -269.7   +0.1
scan       out   -153.6       -153.4   -0.2        354.5       353.9    +0.6
=========  ====  ===========  =======  ==========  ==========  =======  ==========

``func`` at TT:

=========  ====  ===========  =======  ==========  ==========  =======  ==========
interface  path  setup model  netlist  difference  hold model  netlist  difference
=========  ====  ===========  =======  ==========  ==========  =======  ==========
s\_axi\_   in    502.5        502.1    +0.5        -202.4      -202.6   +0.3
s\_axi\_   out   -25.2        -25.0    -0.2        339.9       339.7    +0.2
m\_axi\_   in    451.3        451.5    -0.2        -193.0      -193.7   +0.7
m\_axi\_   out   -41.3        -41.2    -0.1        325.4       324.9    +0.5
sc\_       in    462.3        462.3    +0.1        -204.8      -205.7   +0.9
sc\_       out   -33.6        -33.4    -0.2        328.2       327.8    +0.4
st\_       in    517.7        517.5    +0.2        -200.8      -201.5   +0.6
st\_       out   -92.2        -91.8    -0.4        325.4       325.0    +0.4
cm\_       in    564.6        564.3    +0.3        -208.4      -208.6   +0.3
cm\_       out   -25.8        -25.2    -0.5        338.0       337.6    +0.4
apb\_      in    5569.2       5568.8   +0.4        -97.1       -98.2    +1.1
apb\_      out   5677.2       5677.6   -0.3        204.6       204.1    +0.5
scan       in    610.8        610.3    +0.5        -209.4      -209.5   +0.1
scan       out   63.1         63.1     +0.0        250.6       250.0    +0.6
=========  ====  ===========  =======  ==========  ==========  =======  ==========

``func`` at FF:

=========  ====  ===========  =======  ==========  ==========  =======  ==========
interface  path  setup model  netlist  difference  hold model  netlist  difference
=========  ====  ===========  =======  ==========  ==========  =======  ==========
s\_axi\_   in    518.3        518.0    +0.3        -170.9      -171.2   +0.3
s\_axi\_   out   82.6         83.1     -0.5        265.8       265.7    +0.2
m\_axi\_   in    460.2        460.4    -0.2        -163.8      -164.3   +0.5
m\_axi\_   out   65.1         65.3     -0.2        251.8       251.6    +0.2
sc\_       in    470.5        470.8    -0.3        -173.4      -174.0   +0.6
sc\_       out   82.1         82.3     -0.2        255.6       255.4    +0.2
st\_       in    505.7        505.6    +0.1        -170.1      -170.5   +0.4
st\_       out   24.9         25.3     -0.4        252.4       252.2    +0.1
cm\_       in    567.0        566.7    +0.3        -172.9      -173.0   +0.1
cm\_       out   82.3         82.5     -0.2        259.8       259.6    +0.2
apb\_      in    5683.2       5682.7   +0.4        -80.9       -81.8    +0.9
apb\_      out   5752.0       5752.4   -0.3        154.3       153.8    +0.5
scan       in    626.5        626.1    +0.4        -176.0      -175.9   -0.1
scan       out   185.1        185.2    -0.0        192.2       191.6    +0.6
=========  ====  ===========  =======  ==========  ==========  =======  ==========

``shift`` at SS, where the functional ports have only their 5 ns maximum
delay:

=========  ====  ===========  =======  ==========  ==========  =======  ==========
interface  path  setup model  netlist  difference  hold model  netlist  difference
=========  ====  ===========  =======  ==========  ==========  =======  ==========
s\_axi\_   in    4911.0       4910.3   +0.6        none        none
s\_axi\_   out   4258.4       4258.5   -0.2        none        none
m\_axi\_   in    4935.5       4935.6   -0.0        none        none
m\_axi\_   out   4298.1       4298.2   -0.1        none        none
sc\_       in    4943.0       4942.5   +0.4        none        none
sc\_       out   4285.0       4285.2   -0.2        none        none
st\_       in    5084.8       5084.5   +0.3        none        none
st\_       out   4276.8       4277.0   -0.2        none        none
cm\_       in    5004.4       5003.9   +0.4        none        none
cm\_       out   4256.0       4256.6   -0.6        none        none
apb\_      in    4364.1       4363.5   +0.6        none        none
apb\_      out   4574.2       4574.5   -0.2        none        none
scan       in    2959.0       2960.4   -1.3        -269.6      -269.7   +0.1
scan       out   2246.4       2246.6   -0.2        354.5       353.9    +0.6
=========  ====  ===========  =======  ==========  ==========  =======  ==========

``shift`` at FF:

=========  ====  ===========  =======  ==========  ==========  =======  ==========
interface  path  setup model  netlist  difference  hold model  netlist  difference
=========  ====  ===========  =======  ==========  ==========  =======  ==========
s\_axi\_   in    4968.3       4968.0   +0.3        none        none
s\_axi\_   out   4562.6       4563.1   -0.5        none        none
m\_axi\_   in    4960.2       4960.4   -0.2        none        none
m\_axi\_   out   4595.1       4595.3   -0.2        none        none
sc\_       in    4970.5       4970.8   -0.3        none        none
sc\_       out   4612.1       4612.3   -0.2        none        none
st\_       in    5055.7       5055.6   +0.1        none        none
st\_       out   4604.9       4605.3   -0.4        none        none
cm\_       in    5017.0       5016.7   +0.3        none        none
cm\_       out   4562.3       4562.5   -0.2        none        none
apb\_      in    4683.2       4682.8   +0.4        none        none
apb\_      out   4782.0       4782.4   -0.3        none        none
scan       in    2976.1       2978.6   -2.4        -176.0      -175.9   -0.1
scan       out   2585.1       2585.2   -0.0        192.2       191.6    +0.6
=========  ====  ===========  =======  ==========  ==========  =======  ==========

The largest difference is -2.4 ps, on scan-input setup in ``shift`` at FF,
where the model is the pessimistic one. The largest optimistic difference
is +1.3 ps, on APB input hold in ``func`` at SS. On ``route_8`` the largest
was +3.8 ps on scan-input hold at SS, in both modes. About 1.1 ps of it was
the block's early derate on the constraints' port driver, which the
netlist session counts and the model session does not, and the rest was
the routed port net that the model lumps into one pin capacitance (+2.9 ps
when both were read without derate). On ``route_9`` that arc differs by
+0.1 ps at SS and -0.1 ps at FF.

LEF and committed views
-----------------------

The LEF needed no change. Its 2,774 signal pins equal the routed DEF's
pins in layer and rectangle, its ``VDD`` and ``VSS`` pins are the M9 straps,
and every feed point of the sign-off power sources lies on one of its own
net. The routed signal layers are M1 to M7 and the supply layers M1 to M9.
Every layer but M9, which carries the supply pins, needs an obstruction,
and each is obstructed over the whole outline.

The writers put a ``generated-by:`` line naming the program and its version
at the top of the LEF, the Liberty and the SDC. The views step now replaces
it with a line saying that ``make views`` (``flow/scripts/views.tcl``)
generated the file from the routed layout, and gives the netlist the same
line. In the timing models the line also names
``flow/scripts/derate_model.py``, and a comment below it gives the factors.
The netlist is also written as ``cowlitz_asr.v.gz`` by ``gzip -n``. On
``route_8``, two builds from the same layout into two folders gave the same
SHA-256 for all 14 views, the GDS, the SPEF and the derated models
included, and the LEF, netlist, SDC and SPEF were byte for byte those built
beside the models without derate. On ``route_9``, the nine committed views,
written by an earlier ``make views`` of the same layout, equal those of
this build byte for byte.

Before and after
----------------

=========================  ==============================  ==============================
item                       before (``route_8``)            after (``route_9``)
=========================  ==============================  ==============================
``rst_n``, ``presetn``     setup arcs 286.9 and 153.1 ps   pins without arcs
                           optimistic, no hold arc
derate                     checks 5%, delay arcs none      block's 5% in every arc,
                                                           none at the chip
inputs at the chip         8 to 42 ps optimistic           within 2.4 ps
FF model                   pins only                       timed, within 0.9 ps
TT model                   none                            timed, within 1.1 ps
``shift`` model            none                            SS and FF, within 2.4 ps
LEF                        pins by name only               shapes, supplies, obstructions
committed views            none                            9 files, byte for byte
=========================  ==============================  ==============================

Not checked
-----------

The GDS is only checked to exist and to match its sum. The three SPEF files
hold one extraction, because the kit has one set of rules, and they still
name the program in their header, since they are not committed. That no
macro lies on a port path was found in one session of ``route_8`` and not
looked for again on ``route_9``. The views step does not look for it, and
the check sees it only through the 10 ps comparison. The -2.4 ps of
scan-input setup in ``shift`` at FF was not traced to its path. The chip's
exemption was tried only in the router's timer. The check does not time a
model at TT or FF against sign-off's own corner figures, only against the
netlist in the same session setup, and it does not compare the models' pin
capacitances or limits with the netlist. The feed points are judged against
the sign-off power sources as committed, which come from the floorplan DEF,
not from this routed DEF.
