Lockup-latch and clock-power baseline: release 1.2
===================================================

The figures that the release 1.3 recovery is judged against. They are those
of the release 1.2 layout (``credits_12``, routed DEF SHA-256 944e270c…) as
sign-off run ``signoff_12`` measured it (``make signoff RELEASE=1`` in a clean
checkout of release 1.2, commit 353a70b), and nothing was re-run for them:

* power and cell figures: ``signoff_12``'s ``report.json`` and its
  per-instance power table (``power/instances.tsv``, TT, the workload
  ``test=workload,seed=1``), grouped by ``flow/scripts/power_accounting.py``,
  which fails unless its sums of cells, cell area and power equal the
  report's;
* chains and scan wire length: the routed DEF and the chain order of the
  release 1.1 start (``eco/release_1_1/``; the patch rerouted no net that
  joins an SI pin, and the same script gives the same figures on the 1.2
  DEF), read by ``flow/scripts/scan_metrics.py``;
* the clock tree at SS, TT and FF: ``flow/scripts/clock_tree.tcl`` on the
  1.2 database with ``signoff_12``'s extraction for each corner, one session a
  corner (``make clock_tree`` does the same on a build).

Power at the workload
---------------------

=========================  ==========
figure                     mW
=========================  ==========
power_mw                   73.683
macro_power_mw             66.446
power less macro           7.237
clock_power_mw             3.359
sequential_power_mw        2.443
combinational_power_mw     1.435
leakage_power_mw           1.598
internal_power_mw          68.778
switching_power_mw         3.307
=========================  ==========

Cells by group
--------------

From the per-instance table (cells and area leave out fill, taps, row ends
and the 12 macros, as ``placed_cells`` and ``cell_area_um2`` do):

===================  =======  =========  ========
group                cells    area um2   power mW
===================  =======  =========  ========
lockup latches       1,932    422.5      0.0891
clock-tree buffers   2,263    370.0      2.7805
hold buffers         3,862    340.1      0.2473
spare cells          1,210    151.6      0.0002
other logic          49,009   9,942.4    4.1199
all cells            58,276   11,226.6   7.2371
===================  =======  =========  ========

The lockup latches are all DLLx1_ASAP7_75t_R (0.2187 um2 each, 46.1 nW each
on average at the workload: 0.0842 mW internal, 0.0046 switching, 0.0003
leakage). The tree buffers are BUFx4 (943), BUFx6f (625), BUFx12f (495),
BUFx16f (101), BUFx8 (67), BUFx24 (14) and 18 others; the hold buffers are
BUFx2 (1,853) and BUFx4 (2,009).

Scan wire length (the summed routed length of the 18,870 nets that join an
SI pin): 134,611.1 um. The 1,932 nets from a flop into a lockup latch add
15,633.1 um that this figure leaves out. Cell origin to cell origin, the
chains' hops sum to 60,531.3 um.

Clock tree
----------

Insertion delay (arrival at the clock pin, midway between early and late,
without derates) and skew (latest less earliest), at the registers of each
clock, and at the lockup latches:

======  =========================  ==========================  ========================
corner  clk registers (18,744)     pclk registers (126)        clk lockups (1,920)
======  =========================  ==========================  ========================
SS      343.2 to 410.2, skew 67.0  173.4 to 175.5, skew 2.1    331.6 to 403.4
TT      254.3 to 305.8, skew 51.6  127.4 to 130.2, skew 2.8    247.3 to 299.7
FF      203.5 to 247.6, skew 44.0  101.3 to 104.2, skew 2.9    199.3 to 242.4
======  =========================  ==========================  ========================

in ps, with means 359.9 / 266.9 / 214.7 ps on clk. The tree builder's own
report for the 1.1 layout (the 1.2 layout's tree is unchanged): 20,664 sinks
on clk, 2,218 buffers, latency 355.5 to 388.3 ps, 62,086 um of tree wire;
138 sinks on pclk, 51 buffers.

Chains and branches
-------------------

447 clock gates drive scan flops: 444 on ``clk`` and 3 on ``pclk``. With the
flops that hang on the root of each clock, the chains see 445 branches of
``clk`` (528 ungated flops, the largest gated branch 628 flops) and 4 of
``pclk`` (30 ungated).

=====  =====  =====  ========  ==========  ========
chain  clock  flops  lockups   branches    hops um
=====  =====  =====  ========  ==========  ========
0      clk    1249   113       34          3,561.6
1      clk    1250   178       69          3,051.0
2      clk    1249   150       102         2,909.1
3      clk    1250   99        59          3,437.0
4      clk    1250   92        22          5,120.4
5      clk    1249   97        19          5,203.7
6      clk    1250   95        18          4,556.4
7      clk    1249   96        16          5,159.0
8      clk    1250   119       33          4,420.4
9      clk    1250   147       63          4,166.5
10     clk    1249   158       77          3,907.2
11     clk    1250   139       88          3,871.1
12     clk    1249   181       124         3,302.4
13     clk    1250   125       49          3,744.4
14     clk    1250   131       45          3,729.1
15     pclk   126    12        4           392.0
=====  =====  =====  ========  ==========  ========

A chain enters a branch once more than it has lockups (each change of branch
carries one latch), so chain 12 enters 124 branches 182 times.

The largest branches, their entries summed over all chains, and their spread
(bounding box of the flops' origins, and the mean distance of a flop from
the branch's centroid):

=============================================  =====  =======  ===============  ========
branch (clock gate)                            flops  entries  box um           mean um
=============================================  =====  =======  ===============  ========
u_egress_memory.gen_entry[0..3]                628    31-32    102-104 x 58-59  35.2-35.5
u_egress_stash.gen_entry[0..3]                 619    51-53    178-181 x 61-63  55.9-56.1
u_egress_stash.u_port_gate                     619    56       172.9 x 65.1     54.4
u_egress_system_cache.gen_entry[0..2]          619    44-45    134-137 x 58-60  43.0-43.3
=============================================  =====  =======  ===============  ========

Why 1,932 latches
-----------------

The release 1.2 stitcher cut each clock's flops into two stripes a chain by
x (30 stripes of about 625 flops on ``clk``, some 8 um wide and the height of
the core), ran each stripe north or south, and grouped flops by branch only
inside 20 um bins of the stripe. A branch is therefore entered once for each
stripe and bin that it reaches. The data-path entries are placed bit by bit
across most of the core's width, each bit's entry flops beside one another,
so each of the 13 largest branches reaches 31 to 56 stripe-bins, and the
four stash entries and the stash port register alone took 266 latches. The
1,920 changes on ``clk`` are 4.3 times the 445 branches.

The floor
---------

Every branch is entered at least once, and each chain's first branch costs
no change, so the chains of a clock have at least branches less chains
changes: 445 − 15 = 430 on ``clk`` and 4 − 1 = 3 on ``pclk``, 433 in all.
The bound is reached: packing whole branches, largest first, each into the
chain furthest below its share, gives chains of 1,246 to 1,251 flops on
``clk`` (mean 1,249.6, within 1%) and 126 on ``pclk``, with no branch split.
The floor counts sizes only; it leaves out the synchronizer rule and the
scan wire length, which a real order must also keep.
