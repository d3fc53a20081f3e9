==========================================
Release 1.4's testbench at 833 ps: the cause
==========================================

Release 1.4 signed ``clk`` off at 832 ps but ran its testbench at 834 ps,
because at 833 ps ``test=resets`` failed ("handshake output high 49 edges
into a core reset", on the release 1.3 RTL too) and ``test=reset_sweep``
failed its own length check. This record finds the cause at the signal
level before the bench was changed.

The run
=======

``tests/bench_probe/probe_833.py`` takes release 1.4's testbench from
commit ``ab109b2`` with release 1.4's RTL, adds display lines to the
scoreboard's ``negedge rst_n`` block and to its ``posedge clk`` monitor
(the monitor's edge count and the core reset synchronizer's two stages), a
display of every change of ``rst_n`` and a waveform, and runs
``+test=resets +seed=8 +period_ns=0.833`` in Verilator 5.046 with
``--timescale 1ns/1ps``. Nothing else of the bench changes; the clock
generator's two statements run in static processes instead of the fork,
since Verilator stops with an internal error when it traces them there.
Without the probe's lines the bench prints the same two errors at the same
times.

What the log and the waveform show
==================================

The bench's two errors::

    ERROR at 44588.559 ns (cycle 53463): handshake output high 49 edges into a core reset: awready 0 wready 1 bvalid 1 m_awvalid 0 m_wvalid 0 m_bready 1 sc_valid 1 st_valid 0 cm_valid 1
    ERROR at 92875.491 ns (cycle 111361): handshake output high 49 edges into a core reset: awready 1 wready 1 bvalid 0 m_awvalid 0 m_wvalid 0 m_bready 1 sc_valid 0 st_valid 0 cm_valid 0

The generated clock. The waveform's ``clk`` changes every 0.417 ns: rising
edges at 44586.891, 44587.725, 44588.559 and 44589.393 ns, falling edges
0.417 ns after each. The bench made the clock with ``forever
#(period_ns / 2.0) clk = ~clk``; 416.5 ps is not a whole number of the
1 ps precision, each half period became 417 ps, and the clock that every
run "at 833 ps" had was 834 ps. 44588.559 ns is 0.417 + 0.834 x 53463 ns,
the rising edge of cycle 53463.

The reset. The core reset before the first error fell at 39786.767 ns and
rose at 39826.767 ns, 40 ns later; the scoreboard counted 48 edges in it.
The next fall of ``rst_n`` is at 44588.559 ns, in the time step of the
rising edge of cycle 53463. It came from ``core_reset_with_access`` in the
rounds of minimum-length resets, which started at that very time and was
not moved by ``clear_of_edges``. The probe's lines in that time step, in
the order in which they ran::

    PROBE 44588.559 ns core_reset_with_access starts
    PROBE 44588.559 ns posedge clk block, rst_n 0, edges_since_fall 49, core synchronizer stages 11
    ERROR at 44588.559 ns (cycle 53463): handshake output high 49 edges into a core reset: ...
    PROBE 44588.559 ns rst_n -> 0
    PROBE 44588.559 ns negedge rst_n block runs, edges_since_fall was 49
    PROBE 44589.393 ns posedge clk block, rst_n 0, edges_since_fall 1, core synchronizer stages 01
    PROBE 44590.227 ns posedge clk block, rst_n 0, edges_since_fall 2, core synchronizer stages 00

The scoreboard's ``posedge clk`` monitor ran in that time step after
``rst_n`` had fallen but before the scoreboard's ``negedge rst_n`` block.
It saw ``rst_n`` low, added one to the count that the last reset had left
at 48, and judged the outputs "49 edges into a core reset". The ``negedge
rst_n`` block then ran and cleared the count, too late. So the 49 is the
last reset's count carried over, and the edge judged was the new reset's
first.

The handshake outputs that the error names high, and since when (the
waveform, last change before the edge): ``s_axi_wready`` high since
44468.463 ns, ``sc_req_valid`` since 44576.883 ns, ``s_axi_bvalid`` and
``cm_valid`` since 44587.725 ns, the edge before. The synchronizer's two
stages held 1 since 39827.253 and 39828.087 ns, the first two edges after
the last reset rose at 39826.767 ns.

The design. In the waveform the core reset synchronizer's first stage
went low at 44588.559 ns: the design took the new ``rst_n`` at that same
edge. The second stage went low at the next edge, 44589.393 ns, and
``s_axi_wready`` fell with it. The outputs that the error names (``wready``,
``bvalid``, ``sc_req_valid``, ``cm_valid``) are their values sampled at the
edge of 44588.559 ns, before it: the design had not yet seen the reset at
all. Every handshake output was low from the second edge of the reset on,
within the two edges that the synchronizer takes and the three that the
bench allows (``RESET_ASSERT_EDGES``). The second error, at 92875.491 ns,
is the same sequence. The design held no output high longer than its
synchronizer takes: this is a fault of the bench, not of the design, and
no RTL changes.

Why the reset fell on an edge
=============================

``clear_of_edges`` moves a reset change by 0.13 ns steps until it is 0.1 ns
from every edge that it predicts. It predicted ``clk`` edges at multiples
of the plusarg's 0.833 ns and at their halves: 44588.559 ns lies 0.568 ns
past a multiple of 0.833 ns, so it was judged clear. The edges that the
clock made were 1 ps a cycle later than predicted, 53.5 ns after 53,463
cycles, so the prediction no longer had any relation to them. At 834 ps
the half period is whole, the predicted and generated edges agree, and
the run passes; that is why release 1.4's bench passed there.

The reset sweep
===============

At 833 ps ``test=reset_sweep`` (seed 9) fails at once::

    ERROR at 16965.240 ns (cycle 20342): the reset sweep of 60 clk cycles ends before a commit (50.0 ns) or a readback (50.0 ns)

Its check compares the transfer with 60 times the plusarg's period,
49.98 ns, less than the 50 ns that a COMMIT and a DESC read take (five
``pclk`` cycles). It fails the same way at 833.3 ps. The fixed 60 steps
cover a transfer only at 833.4 ps or more, whatever the clock really was.

What changes
============

Three faults of the bench, each fixed in it (release record 1.4.1):

- the clock was not made at the period given, and nothing said so;
- resets were placed by edges predicted from the plusarg, not by the edges
  the clock made;
- the reset sweep's length was a constant, not the transfer's length at
  the run's periods.

Regenerating the figures
========================

``python3 tests/bench_probe/probe_833.py`` (about three minutes) writes
``build/tb/probe_833/`` and prints the lines above, the waveform's changes
between 44586 and 44590 ns and each probed signal's value and last change
before 44586 ns.
