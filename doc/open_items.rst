=======================
Cowlitz-ASR open items
=======================

Release 1.5.1 of Cowlitz-ASR (commit ``147b98c``) is signed off for both
the base ``cowlitz_asr`` and the derivative ``cowlitz_asr_rf64``. The items
below are open or known to be weak in that release. Their figures come from
the working sign-off runs ``signoff_25`` (base, layout ``route_21``) and
``rf64_signoff_5`` (derivative, layout ``rf64_route_4``), unless another run
or release is named.

No pending row stands. The testbench's locked pending list of release 1.5.1
holds one row, ``*``, for the work of the release, and the project's list
is empty, as the release bars ask.

Setup margin in both designs
============================

``func`` setup at SS is +24.7 ps in the base (``m_axi_bvalid`` into
``u_egress_memory.ack_valid``) and +18.2 ps in the derivative
(``m_axi_wready`` into the clock gate of the W data port registers). Both
are under the +25 ps kept in every release. The timing ECO stage repaired
them to +30.2 ps and +20.3 ps on the flow's own extraction.

The derivative's path is the one that limited the base in release 1.4. The
gate's enable is clocked about 164 ps before its registers. Two fixes were
tried and neither gained. No gate size met the slew limit when the gate was
moved below the buffer under it, and a trial with ICGx6p67DC and ICGx8DC
lost 10 ps. Loading the port registers through enables lost 48 ps. Putting
the port registers' delay buffer above the gate was not tried
(``runs/speed_grade_833.rst``).

Global route overflow
=====================

Global route leaves 10 congested gcells in the base (3 in release 1.5) and
35 in the derivative (14 in release 1.5). None is over the macro row or in
the south band, and 30 of the derivative's are on M6 in the core. Detailed
routing ends with no violation in both designs. The congestion of the new
layouts was not worked.

Power of the derivative against the plan
========================================

The plan put the derivative at 86 to 92 mW, scaled from the base's
whole-run 88.1 mW. In the full-rate window it draws 114.9 mW, which is
1.038 times the base's 110.7 mW there and under the goal of 1.05 times. Its
excess over the base is in repair buffers and in the banks' leakage
(``runs/release_1_5_1.rst``).

Port-register skew of the base
==============================

On the new layout the tree step left four ingress port registers of one
leaf 38.5 ps before the latest at SS, because its estimate saw them
balanced. The timing ECO stage now delays such a leaf on the routed
parasitics, and the skew is 23.9 ps (13.5 ps in release 1.5). Why the
estimate of the tree step missed the leaf was not found.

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

The minimum hold slack is +13.9 ps at FF in the base and +13.7 ps in the
derivative.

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

Mutant 28 in the sign-off count
===============================

The mutant check of sign-off counts 29 of 30, so the 30 of 30 asked of
release 1.1 is not reached there. The mutant clocks the byte register of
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

Every change of clock-gate branch in a chain keeps its lockup latch, 443 in
the base and 442 in the derivative. No chain crosses between branches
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

Sign-off runs the kit's DRC deck on 65 of the die's 325 windows. The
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
