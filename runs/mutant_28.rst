Mutant 28, a tracker entry written on the falling edge
======================================================

Each of the three acknowledgment trackers holds 32 entries, and each entry
has three registers. ``tile_q`` and ``bytes_q`` sit behind their own clock
gates (``u_tile_gate`` and ``u_bytes_gate``), and ``entry_error`` is a plain
flop on ``clk``. The last mutant run of sign-off caught 29 of the 30 mutants
drawn over all modules and 20 of the 20 in control logic. The survivor is
mutant 28:

::

  28,all,survived,,rtl/asr_clock_gate.sv:8: g_tracker[0].u_ack_tracker.g_entry[0].u_bytes_gate.clk
  inverted at pin CLK of g_tracker[1].u_ack_tracker.g_entry[15].u_bytes_gate.u_icg

With the clock inverted at the gate, the latch of the gate is open while
``clk`` is high and the gated clock rises on the falling edge of ``clk``.
Entry 15 of the system-cache tracker then takes ``done_bytes`` half a cycle
early. Its enable (``done_valid``, ``done_index``) and its data come from
registers on ``clk``, so the value written is the one the design writes on
the next rising edge.

Why the ports cannot see it
---------------------------

A tracker entry is read only through the offer to the tile-completion
table, and ``bytes_q`` reaches a register only on an edge at which the table
grants that offer. The table's grant register takes ``offer_bytes`` on that
edge. Nothing else of the design samples ``bytes_q``, and outside the
clock-gate latches no logic runs on the falling edge. The mutant therefore
changes an output only if the entry is granted on the very edge at which
the design writes it.

The edges below are counted from the edge on which the burst's last beat
leaves the W skid buffer and is taken by the staging register (edge 1),
with every stage at its shortest.

====  =====================================================================
edge  event
====  =====================================================================
1     last beat taken by the staging register
2     beat stage valid, slot pushed onto the system-cache queue
3     ``done_valid`` registered, slot read from the macros
3.5   mutant 28 writes ``bytes_q`` (falling edge)
4     design writes ``bytes_q``, beat written into the egress FIFO
5     ``sc_req_valid`` with ``sc_req_last``
6     request completes, earliest legal ``sc_ack_valid``
7     ``ack_valid`` registered in the egress unit
8     acknowledge pointer moves, entry offered
9     earliest grant, the first read of ``bytes_q``
====  =====================================================================

The interface document (section Target ports) forbids a target to
acknowledge a burst before it has received the burst's last beat. The
first read therefore comes at least 5 edges after the design's write and
5.5 after the mutant's, and the two write the same value. An early read on
edge 4 would need ``sc_ack_valid`` high between edges 1 and 2, four edges
before the beat can reach the port, and what the design then reads is not
defined. No legal stimulus at the ports, including stopped clocks and
resets at any time, tells the mutant apart in zero-delay simulation, and
the testbench was left unchanged. The specification describes the same
limit in its section Limits under Test plan.

The gaps were also measured with a probe in the trackers over all eleven
runs of ``make bench``.

===============  ========================  ==========================
register         written on the edge of    fewest edges to first read
===============  ========================  ==========================
``tile_q``       the burst's issue         8
``bytes_q``      ``done_valid``            5
``entry_error``  the acknowledgment        1
===============  ========================  ==========================

The same holds for ``entry_error``. It is written by the acknowledgment and
read at the earliest one edge later, so half a cycle gained on it is not
seen either.

Edge check
----------

``make edge_check`` runs ``tests/edge_check/run_edge_check.py``, which
builds the testbench on the RTL in Verilator with
``tests/edge_check/asr_entry_edge_checker.sv`` bound into every
``asr_ack_tracker``. The checker watches ``tile_q`` and ``bytes_q`` through
``entry_tile`` and ``entry_bytes``, their continuous copies, and
``entry_error`` directly, in all 32 entries of the three trackers. Every
change must fall in a time step in which ``clk`` rose. Changes at time zero
are skipped, because the simulator reports every register once in the
power-up time step. The test runs ``+test=workload +seed=1`` and
``+test=errors +seed=6`` side by side and prints one line. It fails on a
violation, on a bench failure, on a missing checker summary or when no
entry changed. The build takes about 95 s and the two runs about 1 s.

Two patches plant faults for it, each only in a copy of the project.

================================================  ==========================================
patch                                             fault
================================================  ==========================================
``tests/faults/mutant_28_falling_edge.patch``     mutant 28, ``~clk`` at the
                                                  ``u_bytes_gate`` of entry 15 of
                                                  ``g_tracker[1]`` alone
``tests/faults/entry_error_falling_edge.patch``   ``entry_error`` of entry 7 of every
                                                  tracker on the falling edge of ``clk``,
                                                  not a drawn mutant
================================================  ==========================================

Results
-------

===============================  ==========  ==============================================
RTL                              testbench   ``make edge_check``
===============================  ==========  ==============================================
as frozen                        pass        PASS, 7791 entry register changes
mutant 28 planted                pass        FAIL, ``g_tracker[1]`` ``g_entry[15].bytes_q``
entry 7 error on falling edge    pass        FAIL, ``g_tracker[0]`` ``g_entry[7].entry_error``
===============================  ==========  ==============================================

The testbench column holds the workload and errors runs, which print BENCH
PASS on all three. The lines printed by the check:

::

  edge_check: PASS, 7791 entry register changes in 2 runs, each on a rising edge of clk
  edge_check: FAIL, cowlitz_asr_tb.dut.g_tracker[1].u_ack_tracker.g_entry[15].bytes_q changed at 18745.000 ns, not on a rising edge of clk
  edge_check: FAIL, cowlitz_asr_tb.dut.g_tracker[0].u_ack_tracker.g_entry[7].entry_error changed at 19486.000 ns, not on a rising edge of clk

The workload run alone catches mutant 28 (30 violations), and the errors
run adds 3. Only the errors run catches the second patch, with 7
violations over the three trackers. Sign-off's faults check with the two
entries below passed 2 of 2 in 238 s, with the check passing on the clean
copy.

::

  [[fault]]
  patch = "tests/faults/mutant_28_falling_edge.patch"
  command = "make edge_check"
  says = "g_tracker[1].u_ack_tracker.g_entry[15].bytes_q changed at"

  [[fault]]
  patch = "tests/faults/entry_error_falling_edge.patch"
  command = "make edge_check"
  says = "g_entry[7].entry_error changed at"

Open
----

Sign-off's own mutant count is unchanged. Mutant 28 stays a survivor, at
29 of 30 over all modules against a bar of 26, because the edge check is a
project test and sign-off's mutant runs use the testbench alone. The faults
check above ran the script itself as its command, and the target was
run by hand in a copy of the project. The edge check covers the tracker entries
only. Other gated registers of the design (the staging and egress entries,
for example) are not checked for the same fault, and the check runs from
a start state of zeros only, on the RTL and not on netlists.
