Lockup-latch and clock-power recovery: layouts route_10 to route_12
=====================================================================

Release 1.3 lays the 1.2 RTL out again with the chains ordered by
clock-gate branch. The baseline is in the record Lockup-latch and
clock-power baseline: release 1.2. Every layout here is a full build from
the 1.2 RTL on the release 1.2 floorplan, macro row, grid, pins and pin
order, at 8 threads.

Layouts and runs
----------------

==========  ==============================================  ==============================================
layout      change                                          sign-off run
==========  ==============================================  ==============================================
route_10    chains ordered by branch (scan_order.py)        signoff_13, stopped by hand: sign-off's
                                                            netlist reader refused the written netlist (a
                                                            cell and a net both ``scan_en_inverted``), so
                                                            structure, equivalence, power and frozen could
                                                            not run
route_11    the inverted scan-enable net renamed; same      signoff_14 (``--out`` of its own): every
            placement, tree and routing otherwise           design check passed; rebuilt, faults and record
                                                            failed as expected of an uncommitted trial
                                                            build; the project's port-register skew check
                                                            failed at SS (31.4 ps, limit 30)
route_12    the port-register pass of the tree repeated     signoff_15 (working tree, ``make signoff
            until it moves nothing                          RECORD=1``): SIGNOFF PASS, 31 checks, every
                                                            project check passed
==========  ==============================================  ==============================================

route_12 is the release 1.3 layout. Its placement, chains and latches are
those of route_10 (the global placement DEF has the same SHA-256,
7e9bdc82...), and its tree differs from route_11's only where the second
pass moved a clock gate.

The order, judged at placement and at global route
---------------------------------------------------

One ordering was built and judged before routing (route_10):

* Placement, as the stitcher wrote it: 442 lockup latches (target at most
  600; floor 433), 442 branch changes, chains of 1,238 to 1,260 flops on
  ``clk`` (at most 0.93% from the mean of 1,249.6) and 126 on ``pclk``. The
  chains' hops, cell origin to cell origin, sum to 43,104 um, against
  60,531 um in release 1.2, so the scan wires were expected to shorten, not
  grow. The 13 largest branches, entered 31 to 56 times each in release 1.2,
  are entered once or twice.
* Placed timing (``make flow_timing``, ideal clocks, both corners):
  ``shift`` setup +190.4 ps, hold +33.3 ps slow and +2.1 ps fast before
  hold repair; ``func`` setup +33.9 ps.
* Global route: 67 gcell edges over the router's derated capacity by one
  track each and none short of tracks (release 1.2's layout had 113); setup
  +30.3 ps with the flow's constraints.
* The tree: 19,183 sinks on ``clk`` (20,664 in release 1.1's tree, which
  release 1.2 kept), 2,108 buffers built (2,218), 51,134 um of tree wire
  (62,086 um), latency 337.8 to 365.0 ps at the tree builder's estimate
  (355.5 to 388.3 ps).

These met the targets, so route_10 was routed: no router violation after
the fifth pass. Routed, the nets that join an SI pin sum to 138,566.9 um,
+2.9% on release 1.2's 134,611.1 um (target at most +10%). The hops
shortened by 17,400 um, but these nets also carry the flops' functional
loads, whose wiring follows the new placement.

route_12 at global route, with the router's timer and placement
parasitics (``flow/scripts/timing.tcl`` on ``5_1_grt.odb``, propagated
clocks): ``shift`` setup +183.2 ps, hold +34.6 ps slow and +15.1 ps fast;
``func`` setup +19.6 ps, hold +34.6 and +14.5 ps. Global route ends with
68 gcell edges over the derated capacity, none short of tracks.

No crossing without a latch
---------------------------

The rule of the job lets a crossing between two branches of ``clk`` go
without a lockup latch where ``shift`` hold at SS, TT and FF stays at
+10 ps or more without it. That was not tried: the order alone gave 442
latches, under the 600 of the target, and the power and area targets were
met with every latch kept. Every change of branch carries a latch, and the
specification, section Scan, states that rule.

The port-register skew (route_11 to route_12)
---------------------------------------------

The project's clock check on route_11 found the ``clk`` port registers
spread over 31.4 ps at SS (limit 30 ps; TT 24.7 ps, FF 23.0 ps). The late
ones were the 66 ``aw_spare`` registers of ``s_axi_``, behind
``u_ingress.u_aw_spare_gate``, at 391 ps at the tree step against a target
of 364 ps. The tree step's pass that moves late leaves and clock gates up
their branch had tried to hang that gate a level higher and refused it:
its cost rose from 546,540 to 760,561, because the two write-entry
branches beside it (1,200 flops, also late) sat under the same buffer and
were not yet moved. The pass moved them later in the same sweep but did
not come back to the gate. A trial on the routed tree showed the gate one
level higher brings the ``aw_spare`` registers from 386-391 ps to
358-362 ps. The pass now repeats until it moves nothing (at most four
times): the second pass moved three more cells, the cost fell from 60,760
to 842, and the port registers ended at 357.2 to 369.8 ps at the tree step.
On route_12 with extracted parasitics the skew is 16.4 / 16.0 / 16.4 ps at
SS, TT and FF (release 1.2: 17.9 / 15.7 / 17.7 ps).

Global route overflow
---------------------

The target asks for global route without overflow. Every layout here
ends global route with no gcell edge short of tracks, but with 61 to 68
edges over the router's derated capacity (the layer adjustment of 0.15 on
M2 to M7), each by one track; the router reports them as overflow and
stops because all have free tracks. On route_12, 56 of the 68 lie over
the macro row, where M5 to M7 pass over the macros between the macro
grid's straps, and 55 are edges whose derated capacity is one or two
tracks; the router's congestion table before repair puts 77 of 79 on M6
and 2 on M2. Three attempts, each judged at global route on route_11's
tree:

1. The flow as it stands (``-allow_congestion``, 30 congestion
   iterations): 67 edges, and 68 on route_12.
2. Without ``-allow_congestion``, so that the router would fail rather than
   stop with overflow: it stopped after the seventh iteration with 63 edges,
   all with free tracks, and no error.
3. A region adjustment of 0 on M5 to M7 over the macro row, where no cell
   pin needs the reserve: 61 edges; the router's resources fell by 2,014
   tracks rather than rising, so the region setting did not give back the
   reserve.

The item stays open at 68 edges over the derated capacity, none over the
real capacity. Detailed routing finished every layout with no violation,
and release 1.2's layout had 113 such edges.

Static drop
-----------

Sign-off reads 1.98% on VDD and 1.69% on VSS at the workload (13.8 and
11.8 mV; limit 2.4%), against 1.65% and 1.55% in release 1.2, and
``make ir_map`` 2.47% and 2.11% at 1.25 times (limit 3%). The worst VDD
point is the clock buffer ``u_staging_buffer_u_meta_sram_u_macro_clock7542``
(BUFx12f) in the top row beside the meta macro, at (161.1, 119.1) um: the
M8 and M9 share of its drop is the same as release 1.2's worst point
(10.3 mV) and the share below M8 rose from 4.1 to 7.0 mV, since the
macro's clock buffer now sits at the row's end of the local rails. Both
bounds hold; the drop was not worked on further.

Run time
--------

At 8 threads, from the synthesized netlist: floorplan and placement about
one minute, the tree step 1 min 18 s, global route 9 s, detailed route
1 min 42 s, the timing ECO stage and final report under 20 s. A sign-off
run took 24 minutes at 8 jobs.
