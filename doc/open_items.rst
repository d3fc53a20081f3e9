=======================
Cowlitz-ASR open items
=======================

Release 1.7.1 of Cowlitz-ASR is signed off for both the base
``cowlitz_asr`` (release 1.7's layout) and the derivative
``cowlitz_asr_rf64``. The items below are open or known to be weak in that
release. Their figures come from the working sign-off runs ``signoff_29``
(base, layout ``route_23``) and ``rf64_signoff_11`` (derivative, layout
``rf64_route_7``), unless another run or release is named.

No pending row stands. The testbench's locked pending list holds one row,
``cowlitz_asr_rf64:goals:power_mw``, for the derivative's power goal while
it is missed; the goal is met, so the project's list is empty, as the
release bars ask.

Global route congestion
=======================

Global route leaves 1 congested gcell in the base and none in the
derivative (2 and 2 in release 1.6): one horizontal edge at (125.4, 45.6)
um, one track over its adjusted capacity among the egress registers, with
free tracks on the layers above. Detailed routing ends clean. No attempt
was made in this release, whose work was limited to the two faults.

Timing ECO's repairs
====================

Setup at SS meets the +25 ps kept in both designs only after the timing
ECO stage: it delays the clock pins of a few clock gates and registers,
gives hold buffers on input paths a faster threshold voltage, raises the
leaves of port registers that the gate delays leave early, up-sizes clock
buffers above late registers on port paths and runs a second round where
the first one's routed result still misses. These are repairs on the
routed layout, not changes of the tree step, and their counts are in each
layout's ``eco.txt`` and the release record. The ECO runs in the router's
timer, which read the base's worst port path 1.8 ps above the sign-off's
timer on the same layout and parasitics, so it repairs to +30 ps. The
tree step itself left the base's ``clk`` port registers 34.4 ps apart at
SS (``make tree_skew``); the ECO brings them to 28.6 ps.

Clock-pin slew of the base
==========================

The base's worst clock-pin slew is 57.3 ps at TT, against the limit of
60 ps (33.3 ps in release 1.6). It is at the registers of the memory
address gate, ``u_egress_memory.u_address_gate.u_icg``, which drives them
directly and whose clock pin the ECO delays for its enable. The derivative
reads 34.7 ps.

Power of the derivative
=======================

The plan put the derivative at 86 to 92 mW, scaled from the base's
whole-run 88.1 mW. Its goal is 1.05 times the base's window power of the
same release, 1.05 × 109.379 mW = 114.84 mW (rounded down). The routed
layout that the timing ECO leaves draws 114.975 mW and misses it by
0.135 mW; the power recovery stage brings it to 114.761 mW, 0.08 mW under.
The excess over the base is in the combinational cells, most of it repair
buffers (6.3 mW in the derivative against 3.2 mW), and in the banks'
leakage (3.09 mW against the base's macros' 1.55 mW); the banks' own
power equals the base's macros' within 0.2 mW.

The stage gives 8,602 of the 10,566 logic cells off the clock network
that had SLVT or LVT a higher threshold voltage (5,075 LVT to RVT, 3,151
SLVT to RVT, 376 SLVT to LVT), worth 0.214 mW: 0.111 mW of internal
power, 0.080 mW of leakage and 0.021 mW of switching power.
It takes setup slack down to +45 ps on those cells' paths, so slack that
no target asked for is spent: the worst ``shift`` path, a crossing under
its 832 ps bound, fell from +114.3 to +48.2 ps, the tile-table loop from
+73.0 to +46.9 ps, and ``scan_en``'s setup at the scan-enable pins from
+2,287.8 to +2,178.6 ps (its hold rose from +20.9 to +41.8 ps). The
stage's own check of each swap sees only the paths through the swapped
cell, so it keeps 15 ps over the ECO's +30 ps target for the load changes
beside it; sign-off's worst ``func`` setup is +33.7 ps before and after.
The margin under the goal is small: a later layout or ECO of the
derivative that adds repair buffers can miss it again.

Wrapper test of the derivative
==============================

``make wrapper_test`` moves the gates' enables in the high phase of
``clk`` and catches a gate without its latch. Data and address bits 6:1
still change only at the falling edge, and the latchless gate is a fault of
the cell's model, not of the RTL. The unregistered-select fault is caught
first on the unknown data of a bank that was never read, and one cycle
later on written data.

Hold margin
===========

The minimum hold slack is +12.8 ps at FF in the base and +12.6 ps in the
derivative (+12.1 and +12.5 ps in release 1.6); the derivative's power
recovery left its hold unchanged or larger. The timing ECO repairs
hold to +12 ps, and its hold buffers on input paths give up some hold for
setup, down to that target.

Bench races beyond the accelerator model
========================================

The ordering race of the accelerator model is removed. Every run gives the
same AW and W handshake cycles, totals and figures in Verilator and in the
team's simulator (``make bench_compare``). The other models (memory,
system cache, stash, completion and APB) and the polling loops of the tests
were not read for races of their own, and the comparison covers them only
at the seeds of the runs.

A clock event missed by Verilator
=================================

While the bench was being corrected, a process of it that waited on any
change of ``clk`` missed one falling edge at 88,359.232 ns of
``test=resets``, which a ``negedge`` process saw (Verilator 5.046). The
edge checks of the bench now use ``posedge`` and ``negedge`` processes, as
the design does. The cause inside Verilator was not looked for.

The surviving mutant in the sign-off count
==========================================

The mutant check of sign-off counts 29 of 30, so the 30 of 30 asked of
release 1.1 is not reached there. The survivor (mutant 27 of the base's
draw of release 1.7, 28 of the derivative's) clocks the byte register of
one tracker entry on the falling edge of ``clk``. No legal stimulus shows
that at the ports in zero-delay simulation (specification, section Test
plan, and the run record of mutant 28). The testbench may not reach inside
the design, and the mutant runs drop the RTL assertions. The test that
kills the mutant, ``make edge_check``, therefore runs beside the bench. It
is a step of ``make ci`` and a planted fault of sign-off, and it fails on
the mutant and passes on the design. The derivative's mutants give the
same 29 of 30 with the same survivor, which ``make DESIGN=rf64
edge_check`` kills as a planted fault of its sign-off. Neither the design
nor the mutant draw was changed.

Views check corrected
=====================

On the 832 ps layout the views check first failed on three ``shift``-mode
input rows, by up to 54.5 ps. The worst ``m_axi_`` input path of the model
session ended at ``m_axi_bid``, an unread input without an arc in the
model, under the 5 ns bound of ``shift`` mode, where the netlist has no
path at all. The port registers sit at the mean clock arrival, so the real
setup arcs on those inputs are negative and no longer hide that path. The
check now leaves out a path whose end is neither a port nor clocked, in
every session. Its unit tests pass, and a model pin without the netlist's
arcs still shows as a path in one session only. The release run used the
corrected check.

Lockup latches
==============

Every change of clock-gate branch in a chain keeps its lockup latch, 436 in
the base and 438 in the derivative. The copies of a clock gate that the
tree step makes count as one branch, since they drive what one branch drove
at the same depth. No chain crosses between branches
without one.

Hand-off views
==============

The GDS is checked for presence and for its SHA-256, which repeats between
builds. The three SPEF files hold one extraction, since the kit has one set
of extraction rules. Model pin capacitances and limits are not compared
with the netlist, and the exemption of the block's cell from the chip's
derate was tried only in the router's timer. No chip router has routed to
the LEF's M9 supply pins (``runs/lef_supply_access.rst``).

DRC sampling
============

Sign-off runs the kit's DRC deck on 65 of the base's 325 windows and 76
of the derivative's 378. The
router's own check of the whole layout found no violation.

Model checking
==============

The Murphi message model leaves out the system-cache tracker,
acknowledgment errors and ``cm_ready`` low, and liveness was not proved, as
the findings of the models state. The shorter APB request of release 1.4 is
covered by the reset sweep of the bench, not by a model.

Start state of the bench
========================

A random start state is exercised only by the gate-level simulation of
sign-off.

Estimated power and drop
========================

Every power and IR figure is an estimate, because the register file's
Liberty view is typical only and its power was not characterized
(integration notes, section What is estimated).

Limits of a third design
========================

The locked limits now include ``cowlitz_asr_dense``, the base's RTL and
netlist in a 230.40 × 115.20 um slot. They are copied in unchanged, as the
lock asks. The work of releases 1.7 and 1.7.1 did not include that design, so no
configuration, layout or sign-off of it exists.

Patches of earlier releases
===========================

The release 1.2 metal-only patch (``make metal_eco``, and ``make
release_1_2_checks`` for its checks and their scripts' unit tests) serves
no later layout and is outside CI and the sign-off. It ran last in CI at
commit ``fe265af`` (release 1.6). The derivative's layout starts of
releases 1.5 to 1.6 in ``eco/`` are read by no build step.
