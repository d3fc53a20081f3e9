Testbench for a stash of 12 credits
===================================

The stash of the core cluster holds 12 beats, so STASH_CREDITS at the top
went from 16 to 12. The stash credit counter now resets to 12 and keeps the
5 bits of release 1.1, and the counter never exceeds 12 because the stash
returns no more credits than it has received beats. Throughput, the limit
to an idle target and the ports are unchanged. The testbench was brought to
the same count, and the stash credit loop was measured at the ports.

Testbench changes
-----------------

STASH_CREDITS in the testbench package is now 12. No other part of the
testbench fixes the stash count at 16. The scoreboard's credit count, the
drain condition and the hold check of waiting beats all follow the package
constant. The other sixteens in the testbench (fence depth, window lead,
fallback descriptor count, loop bounds and a random delay bound) are not
stash counts.

The stash credit hold of ``test=backpressure`` now logs every beat on
``st_valid``. With the credit return held from before the first of the 24
stash beats, exactly 12 beats must leave in 400 cycles. The 13th must not
appear until the hold is released, and it must then leave on the first
returned credit. A 13th beat during the hold fails with the beat's cycle
and the number of beats seen, and the earlier checks of the scoreboard's
credit count and the waiting beats remain.

The new run ``+test=stash_rate +seed=12`` sends stash traffic alone at full
rate with the stash model's own credit delay of 1 to 3 cycles. It first
holds the credits over one 13-beat burst to time a returned credit to the
beat that it sends. It then sends 1,201 beats in bursts of 1 to 64 beats
and 400 one-beat bursts. Beats 17 to the 17th from the end of each stream
must be on ``st_valid`` in consecutive cycles, and the credit loop must fit
in the 12 credits.

Credit loop
-----------

The loop runs from a beat on ``st_valid`` to the next beat that its
returned credit can send. Credits are matched to beats in order, as the
stash returns them.

=====================================================================  ======
part of the loop                                                       cycles
=====================================================================  ======
beat on ``st_valid`` to its credit on ``st_credit`` (stash model)      2 to 4
``st_credit`` to the beat it sends (``credit_pulse``, port register)   2
whole loop                                                             4 to 6
=====================================================================  ======

In a continuous stream the stash model keeps its credits in order, so every
credit comes back at the longest delay and the loop is 6 cycles. With 12
credits the stash may take up to 10 cycles from a beat to its credit on
``st_credit`` before the rate falls. A scratch copy of the testbench with
the model's delay fixed (not committed) showed the edge::

  stash credit loop, bursts of 1 to 64 beats: 12 to 12 cycles (credit on st_credit 10 to 10 cycles after its beat, next beat 2 cycles later)
  stash alone, bursts of 1 to 64 beats: 1201 beats, beats 17 to 1185 in 1169 cycles, 1.000 beats a cycle

  stash credit loop, bursts of 1 to 64 beats: 13 to 13 cycles (credit on st_credit 11 to 11 cycles after its beat, next beat 2 cycles later)
  ERROR at 20140.500 ns (cycle 20140): stash credit loop of 13 cycles is longer than the 12 credits cover
  stash alone, bursts of 1 to 64 beats: 1201 beats, beats 17 to 1185 in 1266 cycles, 0.923 beats a cycle
  ERROR at 20140.500 ns (cycle 20140): stash alone, bursts of 1 to 64 beats: below one beat a cycle, beat 25 at cycle 18850, 2 cycles after beat 24


Results
-------

On the current RTL, the ``test=stash_rate`` log::

  stash credit hold, stash alone: 12 beats on st_valid with the credits held, beat 13 at cycle 18800 after the release at cycle 18797, 2 cycles after its credit
  stash credit loop, bursts of 1 to 64 beats: 4 to 6 cycles (credit on st_credit 2 to 4 cycles after its beat, next beat 2 cycles later)
  12 stash credits cover a loop of 6 cycles
  stash alone, bursts of 1 to 64 beats: 1201 beats, beats 17 to 1185 in 1169 cycles, 1.000 beats a cycle
  stash credit loop, one-beat bursts: 6 to 6 cycles (credit on st_credit 4 to 4 cycles after its beat, next beat 2 cycles later)
  12 stash credits cover a loop of 6 cycles
  stash alone, one-beat bursts: 400 beats, beats 17 to 384 in 368 cycles, 1.000 beats a cycle
  BENCH PASS

The same testbench was built against the release 1.1 RTL (the top and the
stash egress taken from tag ``release-1.1``, STASH_CREDITS 16) with the
Verilator options of ``make bench``. ``make bench_1_1`` repeats that
build and its ``test=stash_rate`` run, and fails unless the 13th beat is
caught. The scoreboard stops a run at its
20th error, which in ``test=backpressure`` comes before the credit hold.
A scratch copy with that limit raised ran the hold there.

=============================  ===============================  ===============================
credit hold                    current RTL                      release 1.1 RTL
=============================  ===============================  ===============================
``test=backpressure``          12 beats, beat 13 at cycle       16 beats, beat 13 at cycle
                               26885, 3 cycles after release    66242 during the hold
``test=stash_rate``            12 beats, beat 13 at cycle       13 beats, beat 13 at cycle
                               18800, 3 cycles after release    18718 during the hold
=============================  ===============================  ===============================

::

  ERROR at 66675.500 ns (cycle 66675): 8 stash beats waiting with the credits used up, expected 12
  ERROR at 66675.500 ns (cycle 66675): stash credit hold: beat 13 on st_valid at cycle 66242 with the credits held, 16 beats in the hold, expected 12
  ERROR at 18797.500 ns (cycle 18797): stash credit hold, stash alone: beat 13 on st_valid at cycle 18718 with the credits held, 13 beats in the hold, expected 12

On the release 1.1 RTL, 9 of the 12 runs pass and 3 fail:
``test=backpressure``, ``test=random`` and ``test=stash_rate``. The first
two stop on the scoreboard's ``st_valid without a stash credit`` where the
random stalls leave more than 12 credits outstanding (cycles 19755 and
18879). The other nine runs never have more than 12 stash beats
outstanding, so they cannot tell the two counts apart.

The workload figures are unchanged. ``test=workload`` prints
``FIGURE ingress_gbps 64.00`` and ``FIGURE egress_gbps 64.00``, and
``test=backpressure`` prints ``FIGURE idle_latency_cycles 5``.

Runs
----

``make bench`` passed all 12 runs. The sign-off command was run with
``--only design,bench,coverage`` and then with ``--only mutants``. The 12
runs took 14.3 s together, within the 40 s budget.

::

  PASS  design       14 of 14 items passed, 18 s
  PASS  bench        16 of 16 items passed, 84 s
  PASS  coverage     3 of 3 items passed, 85 s
  figures: bench_ingress_gbps=64 bench_egress_gbps=64 bench_idle_latency_cycles=5
  lines: 100 % (at least 90), 718 of 718 covered
  branches: 100 % (at least 90), 247 of 247 covered
  PASS  mutants      2 of 2 items passed, 142 s
  all: 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
  control: 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
  note: survivor 28 (all): rtl/asr_clock_gate.sv:8: g_tracker[0].u_ack_tracker.g_entry[0].u_bytes_gate.clk inverted at pin CLK of g_tracker[1].u_ack_tracker.g_entry[15].u_bytes_gate.u_icg

The survivor is mutant 28, the same as in release 1.1 (Mutant 28, a
tracker entry written on the falling edge). The gate-level simulation,
synthesis, layout and the rest of sign-off were not run for this change.
The release 1.1 builds and the fixed-delay and error-limit copies of the
testbench were scratch builds, outside ``make bench``.
