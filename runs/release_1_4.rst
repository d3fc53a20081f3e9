Release 1.4
===========

Release 1.4 is the 1.2 GHz speed grade of the block, in the same SoC slot.
The function, the interfaces and the fixed latencies are those of release
1.3. Two RTL changes serve the timing and the testbench (specification,
section RTL freeze), and the layout is new: every mask changes, while the
outline, the pins and their order are those of release 1.3. A block that
closes at 1.2 GHz also serves the 1.0 GHz bin, so this layout replaces
release 1.3's as the block's build; release 1.3 stays buildable at its tag.

Release commit and runs
-----------------------

Release 1.4 is commit ``ab109b2``, tagged ``release-1.4`` (a local tag).
Commits after it change only the README and run records. In clean
checkouts of ``ab109b2`` beside the locked limits:

* ``.ci/run`` with an empty ``HOME`` (``make ci``): 12 of 12 steps passed,
  1,266 s of steps (21 min 9 s with the package install), among them the
  locked bench at 1.0 ns. The lock check of its function step passed.
* ``make signoff RELEASE=1``: the full flow from the RTL, the views and
  their check, the committed release 1.3 layout unpacked for the frozen
  check, and sign-off run ``signoff_21`` with the release bars: SIGNOFF PASS,
  32 checks passed (lock and record among them), antenna and levels not
  applicable, no pending row. Every project check passed. 30 min 21 s in
  all.
* The release build's routed DEF (SHA-256 8a4f6acc...), GDS (ee3e88b6...),
  SPEF (5022dabd..., the same file at SS, TT and FF) and every view are
  byte-equal to the working build's, and 103 of ``signoff_21``'s 104
  figures equal ``signoff_19``'s; the one that differs is the RTL
  simulation's run time.

``.ci/run`` with an empty ``HOME`` also passed, 12 of 12 steps in 1,291 s,
in a fresh clone of ``862c669``, which adds this record's release figures.

Two earlier release attempts did not give a verdict. One on commit
``4eb4805`` was stopped when the views check was corrected. On
``ab109b2`` the build cache's disk filled during sign-off run
``signoff_20``, whose power and timing steps could not write, and CI's eco
step failed on a DEF cut short by the same full disk; the old build folders
were removed, and both runs were made again in fresh checkouts as above.

The working-tree run ``signoff_19`` (``make signoff RECORD=1`` started on
the tree of ``a081486``, layout ``route_20``) gave
SIGNOFF PASS with 31 checks passed and antenna, levels and record not
applicable. Its figures are in ``runs/signoff.csv``. Every project check of
``make signoff`` passed but the hand-off views check, which was then
corrected (below).

The period
----------

The constraints time ``clk`` at 832 ps, 1.3 ps under 1.2 GHz's 833.3 ps.
``design.json`` runs the locked testbench at 834 ps. At 833 ps the bench's
clock of 416.5 ps half periods is rounded by its 1 ps steps, its reset
timing drifts off the clock, and ``test=resets`` fails with the release
1.3 RTL too ("handshake output high 49 edges into a core reset" three
times); at 832 and 834 ps it passes. ``test=reset_sweep`` sweeps a reset
over 60 ``clk`` cycles and fails unless that covers a COMMIT and a DESC
read; these took 60 ns, and since the APB request rises in the setup phase
they take 50 ns, so the sweep needs a period of at least 833.4 ps. The goals
count the bench's throughput in beats a cycle at its period: 1.000 in and
out, which at 1.2 GHz is 76.8 GB/s.

Targets, release 1.4 beside release 1.3
---------------------------------------

Figures of ``signoff_19`` on ``route_20`` (``clk`` at 832 ps) and of
``signoff_17`` on ``route_12`` (``clk`` at 1,000 ps). Port slack by
interface is the worst over the budgeted ports, from the two runs' timing
excerpts.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - 1.4
     - 1.3
   * - period signed off
     - 0.832 ns
     - 1.000 ns
   * - setup at SS, ``func`` / ``shift``
     - +24.1 / +167.5 ps
     - +31.8 / +187.7 ps
   * - setup at TT and FF, ``func``
     - +99.6 / +137.0 ps
     - +175.3 / +238.9 ps
   * - hold at SS / TT / FF, ``func``
     - +37.0 / +20.2 / +12.7 ps
     - +33.9 / +18.5 / +12.4 ps
   * - hold at SS / TT / FF, ``shift``
     - +37.0 / +24.0 / +13.9 ps
     - +34.6 / +22.6 / +12.8 ps
   * - port setup at SS, inputs: ``s_axi_``, ``m_axi_``, ``sc_``, ``st_``, ``cm_``
     - +33.2, +24.1, +28.3, +31.6, +51.3 ps
     - +128.5, +59.9, +78.2, +181.6, +164.7 ps
   * - port setup at SS, outputs: ``s_axi_``, ``m_axi_``, ``sc_``, ``st_``, ``cm_``
     - +121.0, +100.2, +91.7, +67.4, +84.9 ps
     - +113.6, +140.2, +135.6, +107.5, +137.2 ps
   * - throughput in and out, full-rate workload
     - 1.000 beats a cycle (76.74 GB/s at 834 ps)
     - 64.0 GB/s at 1.0 GHz
   * - beat to idle target
     - 5 cycles
     - 5 cycles
   * - cells (placed), cell area, synthesized cells
     - 59,762, 11,054.0 um2, 43,118
     - 56,058, 10,815.6 um2, 42,798
   * - SLVT share
     - 7.8%
     - 1.6%
   * - hold buffers
     - 3,454, 306.9 um2
     - 3,456, 302.0 um2
   * - lockup latches
     - 439
     - 442
   * - power at the workload (1.4 at 1.2 GHz, 1.3 at 1.0 GHz)
     - 87.874 mW: macros 79.376, clock 3.839, sequential 2.716,
       combinational 1.943; less macros 8.498 mW
     - 73.316 mW: macros 66.442, clock 3.118, sequential 2.364,
       combinational 1.393; less macros 6.875 mW
   * - static drop at the workload, VDD / VSS
     - 2.26% / 2.13% (15.8 / 14.9 mV)
     - 1.98% / 1.69%
   * - static drop at 1.25 times, VDD / VSS
     - 2.82% / 2.67% at 109.8 mW
     - 2.47% / 2.11% at 91.7 mW
   * - port-register skew at SS / TT / FF
     - 13.5 / 9.6 / 9.6 ps
     - 16.4 / 16.0 / 16.4 ps
   * - ``clk`` insertion at the registers, SS
     - 315.9 to 361.5 ps
     - 326.4 to 389.2 ps
   * - gcells over capacity at global route
     - 3
     - 68
   * - routed wire
     - 633,628 um
     - 615,047 um

The same layout at 1.0 ns, for the cost of the grade in the 1.0 GHz bin:
a sign-off power run of ``route_20`` with the bench and the constraints at
1.0 ns in a scratch copy of the configuration gives 74.161 mW (macros
66.513, clock 3.263, sequential 2.504, combinational 1.881 mW), 7.649 mW
without the macros against release 1.3's 6.875 mW. Leakage is 1.657 mW at
either period.

Worst setup path by class at SS on ``route_20``, from
``flow/scripts/path_classes.tcl`` on the layout's own per-corner extraction
(which reads up to 3 ps less than sign-off on the worst path):

.. list-table::
   :header-rows: 1
   :widths: 50 12 38

   * - class and worst path
     - slack
     - measure_1 (1.3 RTL at 833 ps, global route)
   * - ready into a port-register gate (``m_axi_awready`` to
       ``u_egress_memory.u_data_gate``)
     - +21.2 ps
     - -12.5 ps
   * - input to its first register (``st_credit`` to
       ``u_egress_stash.credit_pulse``)
     - +27.7 ps
     - +19.1 ps
   * - descriptor match (``u_ingress.aw_head_addr`` to
       ``u_ingress.burst_target``)
     - +33.8 ps
     - +27.2 ps
   * - fence release (``tile_q`` to ``entry_equal_q``)
     - +38.7 ps
     - +37.3 ps
   * - reset-gated handshake output (``cm_valid``, ``st_valid``)
     - +39.1 ps
     - +9.7 ps
   * - output port register (``st_data``)
     - +42.5 ps
     - +7.1 ps
   * - tile-table loop (written macro read data to write data)
     - +47.1 ps
     - over +40 ps
   * - strobe count, hold rules into the match register
     - not under +70 ps
     - +4.0, +4.4 ps

What the sign-off command judged
--------------------------------

* Lock: the 11 locked files, the testbench among them, equal the locked
  copies; the pending list is the locked one.
* Frozen, against the committed release 1.3 layout (``eco/release_1_3``,
  DEF SHA-256 d09ef81c...): ports, pins, pin order and outline, 0 changes
  each. Every other layer is new: 13,932 cells added, 10,228 removed,
  19,359 resized and 44,422 moved.
* Goals: the period (0.832 ns, at most 0.8333) and one beat a cycle in and
  out (1.000, at least 0.999), besides the locked goals.
* Faults: mutant 28 and a second falling-edge tracker register fail the
  edge check; a spare cluster taken out of the routed DEF and a spare input
  moved onto a signal fail the spare check.
* Equivalence: 19,307 register next states, 2,016 outputs, 18,870 clocks
  and resets and 1,752 macro inputs proved equal to the synthesized
  netlist; the RTL check passed.
* Bench 16 of 16 items, gate-level simulation 24 of 24, mutants 29 of 30
  and 20 of 20, coverage 100% of lines and branches, crossings 7 of 7,
  drop 2.26% and 2.13%, DRC with no violation beyond the stock markers on
  the sampled windows, LVS clean.

The project's checks
--------------------

``make signoff`` on ``route_20``: layout targets, pin order, spare cells
(55 clusters, every logic cell within 18.1 um of one), chain targets (439
lockup latches, at most 600; scan wire 76,629 um), SLVT share (7.8%),
port-register skew, scan shift through all 16 chains of the routed netlist
and the four-state reset simulation pass. The hand-off views check first
failed on 3 of its 140 timing comparisons, all in ``shift`` mode under the
5 ns bound on the functional inputs: the ``shift_ss`` model read 54.5 ps
less slack than the netlist on ``m_axi_`` inputs. Its worst path there ended
at ``m_axi_bid[1]``, an unread input with no arc in the model (slack
4999.9 ps), where the netlist has no path at all; the real setup arcs on
those inputs are negative since the port registers moved to the mean clock
arrival, and no longer hid it. The check now leaves out, in every session,
a path whose end is neither a port nor clocked; its unit tests pass. Every
model is then within 5.9 ps of the netlist (``shift_ss`` ``s_axi_`` inputs,
pessimistic), and the LEF, pins, supplies, obstructions and derates pass.

Findings of the 1.3 review
--------------------------

1. Overflow over the macro row: the nets on over-capacity M6 edges were
   listed by cause (``runs/macro_row_overflow.rst``): staging write data
   from registers by the W port, the written tile table's
   read-modify-write cells behind its macro, and staging addresses, with
   the grid's M5-to-M8 stacks leaving 26 of 447 M6 tracks across each strap
   pair. Bands under the macro channels and two-row stacks took the count
   to 3, none over the macro row.
2. Drop at the end of the macro row: each macro clock buffer now sits on
   an M5 strap of each net. On ``route_20`` at the 1.2 GHz workload the
   largest share below M8 of a macro clock buffer's drop on VDD is 3.5 mV
   (``u_data_sram_6``), and the metadata macro's buffer has 2.9 mV (5.6 mV
   on release 1.3 in the project's analysis). The worst points are now
   macro pins.
3. The release sign-off ran in a clean checkout beside the locked limits,
   and its lock check passed (above).

Open
----

Listed in the README: 3 congested gcells at global route, setup 0.9 ps under the +25 ps margin on
``m_axi_awready`` into the W data gate, the bench's period of 834 ps,
mutant 28 in sign-off's count, and the items carried from earlier
releases.
