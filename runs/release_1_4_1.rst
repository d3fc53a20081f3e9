Release 1.4.1
=============

Release 1.4.1 corrects the testbench of release 1.4 and signs the same
layout off again with it. Release 1.4 signed ``clk`` off at 832 ps but ran
its bench at 834 ps, slower than the 1.2 GHz grade (833.3 ps) and slower
than the period timed, because at 833 ps ``test=resets`` and
``test=reset_sweep`` failed. The RTL, the constraints and the layout do not
change, and no mask changes. For this release the bench is the project's
own again; the locked limits are unchanged.

Release commit and runs
-----------------------

Release 1.4.1 is commit ``9c7254e``, tagged ``release-1.4.1`` (a local
tag). Commits after it change only the README, run records and the probe's
printout. In clean checkouts of ``9c7254e`` beside the locked limits:

* ``.ci/run`` with an empty ``HOME`` (``make ci``): 14 of 14 steps passed,
  1,446 s in all: function 127 s (lock, design, bench, mutants, coverage),
  ``bench_1ns`` 125, ``bench_compare`` 132, ``bench_periods`` 23, edge 110,
  place 55, equiv 19, early 411, layout 12, layout tests 32, Vt 1, eco 275,
  model 114, faults 8.
* ``make signoff RELEASE=1``: the full flow from the RTL, the views and
  their check, the committed release 1.4 layout unpacked and read into a
  database for the frozen check, and sign-off run ``signoff_23`` with the
  release bars: SIGNOFF PASS, 32 checks passed, antenna and levels not
  applicable, no pending row. Its lock check's line::

      PASS  lock         2 of 2 items passed, 0 s

  (files: 0 of 1 locked files are missing or changed; limits: 0 locked
  limits files of this name are not included). Frozen 28 of 28, goals 13
  of 13, faults 6 of 6, record 19 of 19. Every project check of ``make
  signoff`` passed; 1,831 s in all.
* The release build's routed DEF, GDS and SPEF have the SHA-256 of release
  1.4's record (below, The layout), and 104 of ``signoff_23``'s 105
  figures equal ``signoff_22``'s; the one that differs is the RTL
  simulation's run time (16.3 s against 14.7 s).

``.ci/run`` with an empty ``HOME`` also passed, 14 of 14 steps in 1,562 s,
in a fresh clone of ``9f05463``, which adds these release figures.

The working-tree run ``signoff_22`` (``make signoff RECORD=1`` on the tree
of commit ``2487cf1``, which adds the cause record) gave SIGNOFF PASS with
31 checks passed and antenna, levels and record not applicable, and every
project check of ``make signoff`` passed. Its figures are in
``runs/signoff.csv``.

The cause, at the signal level
------------------------------

The record of the release 1.4 bench at 833 ps (``runs/bench_period_833.rst``,
``tests/bench_probe/probe_833.py``) has the lines and values seen. In
short: the bench made its clock with ``#(period_ns / 2.0)``, and 416.5 ps
rounded to 417 ps in 1 ps steps, so "833 ps" ran at 834 ps. Resets were
placed 0.1 ns clear of edges predicted at 833 ps; the prediction drifted by
1 ps a cycle, and at 44,588.559 ns (cycle 53,463) a core reset fell in the
time step of a rising ``clk`` edge. The scoreboard's ``posedge clk``
monitor ran before its ``negedge rst_n`` block, counted that edge on the
last reset's 48 and reported "49 edges into a core reset". The core reset
synchronizer's first stage took the reset at that edge and its second at
the next, and every handshake output was low from the reset's second edge:
the design held no output high longer than its synchronizer takes, so the
fault is the bench's and no RTL changes. ``test=reset_sweep`` compared the
50 ns transfers with 60 times the plusarg's period (49.98 ns at 833 ps).

The bench changes
-----------------

No test, check, assertion or run is removed or loosened. Each change and
why it weakens nothing:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - change
     - why it weakens nothing
   * - Clocks made at exactly the period given: ``clk`` from
       ``+period_ns``, ``pclk`` from ``+pclk_period_ns`` (10 ns by
       default), each as a whole number of the simulator's precision
       steps, high for half the steps rounded down. A period that is not a
       whole number of steps stops the run at its start with an error.
     - At every period that was run before (1.0 ns, 834 ps) the clocks are
       the same as before. New checks only: the stop, an edge check on
       every edge of both clocks against the half period made, and a check
       at the end that the period measured between the first and last
       rising edges equals the one given.
   * - Figures from the period made: the throughput figures divide by the
       measured period, and each run prints ``FIGURE clk_period_ns``.
     - The figures are the same at any exact period; the new figure gains a
       goal (at most 0.8333 ns).
   * - Resets change 0.1 ns or more from the last edge each clock made and
       from its next, which follows the last observed edge by the half
       period made. If 16 steps of 0.13 ns find no such time, the run
       fails. The start-up's two releases are placed the same way.
     - The rule is the release 1.4 rule applied to the real edges; before,
       a reset found no time clear only by falling silently on an edge.
   * - The reset sweep has at least 60 steps and as many more as the
       longer of the two transfers needs at the run's measured periods,
       and the last step of each kind must find its transfer completed
       before the reset.
     - 60 steps stay the minimum (60 at 1.0 ns, 61 at 832 and 833 ps and
       at 833.333 ps); the end check is new.
   * - The accelerator model presents AW, W and B from one process; pushes,
       knob changes (gaps, ``bready``, W order) and its queues' head
       indices take effect only between edges; tests read its state
       through functions.
     - The same stimulus and the same knobs; only the order within a time
       step is fixed. Every run passes, coverage stays 100% and mutants
       29 of 30 and 20 of 20; the W-after-AW delay of one cycle that
       ``test=model_cases`` set against the race is kept.
   * - Where one call or expression drew several random numbers, the draws
       are made one statement at a time in the order written.
     - The same draws; simulators no longer order them differently.
   * - ``make bench_compare`` runs every run in Verilator and in the
       team's simulator and requires equal AW and W handshake cycles
       (digests), totals and figures; ``make bench_periods`` runs the whole
       bench at 833 ps and at 833.333 ps (in 1 fs steps) and requires the
       stop for 833.333 ps in 1 ps steps. Both are CI steps.
     - New checks.
   * - ``design.json`` runs the bench at 832 ps; the goals ask for
       ``bench_ingress_gbps`` and ``bench_egress_gbps`` of at least 76.8
       and ``bench_clk_period_ns`` of at most 0.8333, in place of beats a
       cycle at 834 ps.
     - 76.8 GB/s is one beat a cycle at 1.2 GHz; at 832 ps one beat a
       cycle is 76.92 GB/s. The old goal asked for 0.999 beats a cycle.
   * - The testbench's pending list, one row ``cowlitz_asr:*`` that covered
       nothing, is removed.
     - Nothing may stand open at a release.

Each new check was seen to fail on a bad input: the release 1.4 bench gave
other totals in the two simulators in 10 of 12 runs (at 834 ps, before any
change), while the corrected bench agrees in 12 of 12; the comparison's
unit tests (``tests/test_compare_bench.py``) fail on a changed digest, a
missing log or line, a failed run and an error line; a run given
833.333 ps in 1 ps steps stops at its start in both simulators (Verilator:
"Assertion failed ... clk period 0.833333 ns is not a whole number of the
simulator's 0.001000 ns steps", exit 1); a run at 0.2 ns, where no time is
0.1 ns from every edge, fails with "no time clear of the clock edges near
42.080 ns"; and two faults planted by sign-off, the sweep's fixed 60 steps
and a ``clk`` low phase one step long, fail ``make bench_sim`` with "the
reset sweep ends before the commit" and "clk rose at 0.417000 ns, 0.417000
ns after its last edge, not 0.416000".

While the bench was corrected, its first edge recorder, a process waiting
on any change of ``clk``, missed the falling edge at 88,359.232 ns of
``test=resets`` in Verilator 5.046, which a ``negedge`` process saw, and
the run failed on it. The recorder now uses ``posedge`` and ``negedge``
processes, as the design does; the cause inside Verilator was not looked
for.

The bench runs
--------------

All in Verilator 5.046 (sign-off's simulator) with ``make bench`` unless
noted, every one of the twelve runs of ``design.json``:

.. list-table::
   :header-rows: 1
   :widths: 26 18 56

   * - period, precision
     - result
     - where
   * - 832 ps, 1 ps
     - 12 of 12 pass
     - sign-off ``bench`` (16 of 16 items) and ``gatesim`` (24 of 24, on
       the synthesized and the routed netlist, three random starts and all
       ones each) in ``signoff_22``; ``make bench_compare``
   * - 1.0 ns, 1 ps
     - 12 of 12 pass
     - ``make ci``'s step ``bench_1ns``
   * - 833 ps, 1 ps
     - 12 of 12 pass
     - ``make bench BENCH_PERIOD=0.833``; ``make bench_periods`` in the
       team's simulator
   * - 833.333 ps, 1 fs
     - 12 of 12 pass
     - ``make bench BENCH_PERIOD=0.833333 BENCH_TIMESCALE=1ns/1fs``;
       ``make bench_periods`` in the team's simulator
   * - 833.333 ps, 1 ps
     - stops at its start
     - ``make bench_periods`` (team's simulator) and the Verilator build
       of 833 ps given ``+period_ns=0.833333``

At 833 ps the bench's clock was made as 416 ps high and 417 ps low, and
at 833.333 ps as 416.666 and 416.667 ps; the measured period equalled the
one given in every run. ``test=reset_sweep`` swept 61 steps at 832, 833
and 833.333 ps and 60 at 1.0 ns. ``test=resets`` passed at every period.
The throughput figures were 76.92 GB/s at 832 ps, 76.83 at 833 ps and
76.80 at 833.333 ps.

Mutants and coverage on the corrected bench (``signoff_22``): 29 of 30
mutants over all modules and 20 of 20 in control logic caught, the
survivor again mutant 28 (a tracker entry's byte register on the falling
edge of ``clk``); 100% of 720 lines and 249 branches. ``make edge_check``
passes on the design (7,821 entry register changes in 2 runs, each on a
rising edge) and fails on mutant 28 and on ``entry_error`` of entry 7 on
the falling edge (sign-off's planted faults). ``make bench_1_1`` still
fails the release 1.1 RTL at the 13th stash beat ("beat 13 on st_valid at
cycle 22470 with the credits held, 13 beats in the hold, expected 12").

The layout
----------

Unchanged. ``route_20`` was rebuilt from the committed files in a clean
clone of release 1.4's last commit on this machine (``make signoff``,
1,793 s, every step passed), in the working tree and in the release
checkout of ``9c7254e``: its routed DEF
(SHA-256 ``8a4f6acc418645bdf855c98ec94a700b8df0ae59689c94cd96e17b416f7124a2``),
GDS (``ee3e88b6de21b40ee937b4007b16448e6f3e8a8aff9d6b15b9154570b81c7514``)
and SPEF (``5022dabdf0428afc7669dc650ffc8739cc48711fe27fd220c7510a516842bc77``, the
same file at SS, TT and FF)
equal release 1.4's record, and the views equal the committed ones
(sign-off ``rebuilt``, 9 of 9).

Sign-off's frozen section compares the final layout with the committed
release 1.4 layout (``eco/release_1_4``), unpacked and checked against its
digests, and keeps ports, netlist, clock tree, logic, placement, base
layers, pins, pin order, outline and each metal and via layer, V0 and M1
to M9 and V9: 28 items, 0 changes each; cells added, removed, resized and
moved and nets rerouted are all 0. Sign-off takes that start as a database
that the open tools write from the committed DEF (``make signoff`` does
it, ``flow/scripts/start_db.tcl``): given the DEF itself, sign-off stops
with "frozen.start is the final layout itself", because the rebuilt DEF is
byte-equal to it. The DEF's own equality is shown by its SHA-256 above.

Figures, release 1.4.1 beside release 1.4
-----------------------------------------

``signoff_22`` against ``signoff_19``, release 1.4's recorded run, on the
same layout. Of the 105 figures of ``signoff_22`` these differ; every
other figure is equal (timing at every corner and mode, skews, slews,
cells, areas, latches, SLVT share, equivalence counts, wire length,
overflow).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - 1.4.1 (``signoff_22``)
     - 1.4 (``signoff_19``)
   * - ``clk`` period timed
     - 0.832 ns
     - 0.832 ns
   * - ``clk`` period simulated (``bench_clk_period_ns``)
     - 0.832 ns, made exactly and measured
     - 0.834 ns (not a figure then)
   * - throughput in and out (``bench_ingress_gbps``, ``bench_egress_gbps``)
     - 76.92 / 76.92 GB/s
     - 76.74 / 76.74 GB/s
   * - power at the workload
     - 88.071 mW: macros 79.563, clock 3.848, sequential 2.718,
       combinational 1.942; less macros 8.508 mW
     - 87.874 mW: macros 79.376, clock 3.839, sequential 2.716,
       combinational 1.943; less macros 8.498 mW
   * - workload energy, time
     - 1,749.5 nJ in 19,865.2 ns
     - 1,746.3 nJ in 19,873.0 ns
   * - static drop at the workload, VDD / VSS
     - 2.268% / 2.139% (15.9 / 15.0 mV)
     - 2.263% / 2.13% (15.8 / 14.9 mV)
   * - static drop at 1.25 times (``make ir_map``)
     - 2.83% / 2.67% at 110.1 mW
     - 2.82% / 2.67% at 109.8 mW
   * - frozen: cells added, removed, resized, moved; nets rerouted
     - 0, 0, 0, 0; 0 (against release 1.4)
     - 13,932, 10,228, 19,359, 44,422; 67,607 (against release 1.3)
   * - RTL simulation time
     - 14.7 s
     - 14.5 s

The timing excerpt (``doc/timing_signoff.rst``) written from
``signoff_22`` differs from ``signoff_19``'s only in the run's name.

Open
----

Listed in the README: setup +24.1 ps against the +25 ps kept, 3 congested
gcells at global route and hold +12.7 ps at FF, all three release 1.4's
and unchanged with its layout; the frozen start read as a database, since
sign-off refuses a start DEF equal to the final one; races in bench models
other than the accelerator, covered only by the two-simulator comparison
at the runs' seeds; Verilator's missed edge event; mutant 28 in sign-off's
count; and the items carried from earlier releases.
