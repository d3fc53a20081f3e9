=======================
Cowlitz-ASR open items
=======================

Release 1.6 of Cowlitz-ASR is signed off for both the base
``cowlitz_asr`` and the derivative ``cowlitz_asr_rf64``. The items below
are open or known to be weak in that release. Their figures come from the
working sign-off runs ``signoff_27`` (base, layout ``route_22``) and
``rf64_signoff_7`` (derivative, layout ``rf64_route_5``), unless another
run or release is named.

No pending row stands. The testbench's locked pending list of release 1.6
holds one row, ``*``, for the work of the release, and the project's list
is empty, as the release bars ask.

Global route congestion
=======================

Global route leaves 2 congested gcells in each design (10 and 35 in
release 1.5.1). In the base both are M2 gcells whose usage equals their
capacity; in the derivative two M2 edges are one track over. The layers
above have room in every case, so this is pin access among dense
registers. Each design reached 0 in one run of this release, and three
different attempts at the causes found on the congestion map (the core
grid's via stacks, the port buffers and the south band's derate) moved
such single edges without removing them. Detailed routing ends clean in
both (``runs/global_route_1_6.rst``).

Timing ECO's repairs
====================

Setup at SS meets the +25 ps kept in both designs only after the timing
ECO stage: it delays the clock pins of a few clock gates, gives hold
buffers on input paths a faster threshold voltage, up-sizes clock buffers
above late registers on port paths and runs a second round where the
first one's routed result still misses. These are repairs on the routed
layout, not changes of the tree step, and their counts are in each
layout's ``eco.txt`` and the release record.

Power of the derivative against the plan
========================================

The plan put the derivative at 86 to 92 mW, scaled from the base's
whole-run 88.1 mW. In the full-rate window it draws 115.2 mW, which is
1.047 times the base's 110.0 mW there and under the goal of 1.05 times
(115.54 mW). Its excess over the base is in the combinational cells, most
of it repair buffers, and in the banks' leakage (``runs/release_1_5_1.rst``
and ``runs/release_1_6.rst``). The goal leaves it 0.3 mW.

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

The minimum hold slack is +12.1 ps at FF in the base and +12.5 ps in the
derivative (+13.9 and +13.7 ps in release 1.5.1). The timing ECO repairs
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

Every change of clock-gate branch in a chain keeps its lockup latch, 440 in
the base and 441 in the derivative. The copies of a clock gate that the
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
