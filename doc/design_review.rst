=========================
Cowlitz-ASR design review
=========================

The plan was reviewed twice before design work, each time from the
requirements and the plan alone. Every fault below was shown with a
concrete failing case. Rows DR-1 to DR-12 come from the first review and
rows R2-1 to R2-6 from the second. Rows C-1 onwards are changes found
after the first layout. Rows G-1 to G-8 come from a review of the 1.2 GHz
speed-grade plan (specification, section Speed grade), made from the
requirements, the plan and its RTL and layout changes. Rows D-1 to D-5 come
from a review of the plan of the derivative with 64-entry register files
(specification, section Derivative with 64-entry register files), made from
the requirements, that plan, the released RTL and the kit's views of both
register files. Rows P-1 to P-4 come from a review of what release 1.5
landed, made from its documents, configuration, bench and layout picture
without a flow run, and rows M-1 to M-4 from a like review of release
1.5.1. No requirement was eased. The fixes are
part of the specification and the interface description, and each row
names the testbench run or flow run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 7 35 8 32 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A slow memory burst is followed by 200 quickly acknowledged
       system-cache bursts, the last of which closes another tile. The
       wrapped sequence number makes the fence look older than the pending
       burst, and the tile is released early.
     - high
     - No sequence numbers. A fence records each tracker's write pointer
       and waits until every merge pointer has reached it.
     - ``test=ordering``, message model
   * - DR-2
     - A two-beat burst with 64 and 32 strobed bytes. The tracker counted
       128 bytes from AWLEN, the table 96 from the strobes, so every
       partial tile reported a mismatch.
     - high
     - The ingress sums the strobes of each burst and writes the total
       into its tracker entry with the last beat.
     - Partial strobes in every run, equal flag checked in
       ``test=workload``
   * - DR-3
     - A one-beat tile. The fence took the total before the
       read-modify-write had stored it, and released on the edge that
       stored the acknowledged sum.
     - high
     - The fence takes the total from the sum register, the merge pointer
       moves only after the sum is written, and the equal flag comes from
       a registered compare.
     - ``test=fence``, pipeline model
   * - DR-4
     - A tile number is reused on the burst right after its last burst,
       since B is posted. The new burst adds to the old count or clears it
       mid-tile.
     - high
     - A closing tile holds the match register until its release. Each
       table has its own start-from-zero flags.
     - ``test=fence``
   * - DR-5
     - An APB reset alone clears a ``pclk`` copy of the table while the
       ``clk`` copy still steers, so readback and steering disagree.
     - high
     - One table, in the ``clk`` domain. Commit and readback pass a
       handshake, and table accesses during a core reset end with PSLVERR.
     - ``test=resets``, ``test=descriptors``
   * - DR-6
     - Eight bumps and 157 mA a rail give 1.7 to 2.3% in M8 and M9 alone,
       over the 1.0% share then planned.
     - high
     - Densest M8 and M9 pattern with M6 under M8. The shares were later
       replaced by a drop analysis of the real power (see C-3).
     - Sign-off IR check, ``make ir_drop``
   * - DR-7
     - Two memory AWs are matched on consecutive edges while 31 entries
       are in use. The second is written into a full list and takes a
       later burst's response.
     - medium
     - The match register holds a burst whose tracker is full, and the AW
       skid buffer absorbs what follows.
     - ``test=ordering``
   * - DR-8
     - One register stage on the read bus or the credit return stretches
       the loop of 4 FIFO entries to 5 cycles, 51.2 GB/s to one target.
     - medium
     - The read bus and the credit return close in one cycle. Spare
       stages go outside the loop.
     - ``test=single_target``
   * - DR-9
     - ``rst_n`` falls 300 ps after ``s_axi_awready`` was registered high.
       The AW completes on the edge that resets the skid buffer and is
       lost.
     - medium
     - Handshake outputs are gated by the reset synchronizer's output,
       registered since R2-3.
     - ``test=resets``, ``test=reset_sweep``
   * - DR-10
     - With ``scan_en`` held at 1 the flow's timer sees no clock behind
       any gate, so hold on chain hops behind gates is never repaired.
     - medium
     - The flow times one constraint set with ``scan_en`` and
       ``test_mode`` free. Sign-off holds both at 0 in ``func``; in
       ``shift`` it holds ``test_mode`` at 1 and times ``scan_en`` (W-2).
     - Flow shift timing in CI
   * - DR-11
     - 13,570 um² of cells and macros in a 240 × 120 um die is 47.1%, and
       48 to 50% of its core, against 46%.
     - medium
     - The core is sized from cells, taps and macros at 46%, and the die
       adds the margin.
     - Placement utilization script
   * - DR-12
     - A ``pclk`` copy of 16 descriptors puts 1,200 flops and the APB
       logic on the only ``pclk`` chain, over its cap.
     - medium
     - Removed with DR-5. The ``pclk`` domain keeps about 150 flops.
     - Layout checks in CI
   * - R2-1
     - Seventeen tiles each close with a one-beat burst while the first
       acknowledgment is slow. The 17th finds the fence queue full, its
       completion is lost, and reusing its tile blocks ingress for good.
     - high
     - A fence entry is reserved when a last burst issues and freed at
       release. A last burst waits while no entry is free.
     - ``test=fence``
   * - R2-2
     - A core reset alone while memory holds a response. After the reset
       that response acknowledges a new burst, late credits overfill the
       stash counter, and a cut-off burst is completed with new beats.
     - high
     - Integration rule: ``rst_n`` is asserted with the reset of the
       accelerator's, targets' and completion consumer's port logic, and
       nothing is drained or matched across it.
     - ``test=resets``
   * - R2-3
     - An asynchronous reset edge meets a clock edge. ``presetn`` clears
       part of a staging descriptor whose commit request is still set, or
       ``rst_n`` drops ``s_axi_wready`` too late for the 450 ps input
       path.
     - high
     - Assertion and release are both synchronous, and the handshake
       outputs are gated by a register one cycle ahead of the logic reset.
     - ``test=reset_sweep``, ``test=resets``
   * - R2-4
     - A tile's last burst matches no descriptor. Read one way no message
       is sent and the tile blocks ingress, read the other way the dropped
       bytes count as written.
     - high
     - An unmatched last burst closes its tile with no tracker entry, its
       beats add zero bytes, and the message carries the error flag.
     - ``test=errors``
   * - R2-5
     - One-beat bursts to the system cache alone, acknowledged every
       cycle. With three pointers a tracker either counts an entry twice or
       merges once every two or three cycles and throttles ingress.
     - medium
     - A fourth pointer offers the next entry to the table. The merge
       pointer still governs fences and freeing.
     - ``test=single_target``
   * - R2-6
     - At a 100 mW ceiling the worst top-metal drop scales to 2.09%, which
       makes 2.49% in total against the 2.4% limit.
     - high
     - The ceiling was set at 95 mW at TT. The kit's macro view later
       proved to draw most of the power at the macro row, and the drop is
       closed by the row's placement instead (see C-3).
     - Sign-off IR check, power from ``test=workload``
   * - C-1
     - Changes after the first layout. The test-mode bypass of the reset
       synchronizers was synthesized with a redundant term that keeps
       ``rst_n`` wired to every flop of the core in functional mode, and
       the synchronizer's first stage fed two flops.
     - medium
     - The bypass is removed. Resets are synchronous and the synchronizer
       flops are scan flops, so scan sets the domain resets through the
       chains; ``test_mode`` is read by no logic.
     - Sign-off crossings, ``test=resets``, scan shift simulation
   * - C-2
     - The full-size design has 18,744 flops on ``clk``, more than the
       18,000 that fifteen chains of 1,200 hold.
     - low
     - The plan now asks for the chains of a clock to be balanced within
       1% of their mean (1,249.6 flops on ``clk``) instead of a cap.
     - Layout checks in CI and ``make signoff`` (chain balance)
   * - C-3
     - The kit's Liberty view charges each macro about 5.5 mW, so the
       macros draw 66.5 of the workload's 73.3 mW. With the macro row
       across the whole north edge its ends stood about 70 um from the
       nearest bump of one net, and the drop was 2.49% on VDD.
     - high
     - The row is kept short (8.64 um channels) and centred on the core,
       so each end lies within about 50 um of a bump of each net.
     - Sign-off IR check, ``make ir_drop``, ``make ir_map``
   * - C-4
     - With the shorter macro row the chains ran in a new order, and two
       synchronizer first stages were followed by a flop of another
       clock-gate branch. Their outputs then fed a lockup latch besides
       the second stage.
     - medium
     - The stitcher moves a first stage ahead of the nearest flop of its
       own branch.
     - Sign-off crossings, scan shift simulation
   * - G-1
     - At 1.2 GHz the workload draws 1.2 times the current. Release 1.3's
       1.98% on VDD at 1.0 GHz would be about 2.38%, against the 2.4%
       limit, and a new layout had moved the drop by 0.33 points before.
     - high
     - The macro clock buffers go where an M5 strap of each net crosses
       their rails. At the 1.2 GHz workload the drop is 2.26% on VDD and
       2.13% on VSS (``signoff_19``), the worst points are macro pins, and
       the metadata macro's buffer has 2.9 mV below M8 (5.6 mV in
       release 1.3).
     - ``make ir_drop``, ``make ir_map``, sign-off IR check
   * - G-2
     - ``test=reset_sweep`` sweeps a reset over 60 ``clk`` cycles, which
       must cover a COMMIT and a DESC read. Each took 60 ns (six ``pclk``
       cycles), longer than 60 cycles at any period under 1.0 ns, so the
       run fails on its own check.
     - high
     - The APB slave raises its request in the setup phase when the last
       acknowledge is no longer seen, so a COMMIT or DESC read takes
       50 ns (release 1.4). Since release 1.4.1 the sweep has at least 60
       steps and as many more as the longer transfer needs at the run's
       measured periods, and the last step of each reset kind must find
       its transfer completed, or the run fails (61 steps at 832 ps).
     - ``test=reset_sweep`` at 832 ps (sign-off), 1.0 ns (``make ci``),
       833 ps and 833.333 ps (``make bench_periods``)
   * - G-3
     - At 833 ps the bench's clock of 416.5 ps half periods is rounded to
       834 ps, while its reset timing assumes 833 ps. At cycle 53,463 a
       core reset falls in the time step of a rising ``clk`` edge; the
       scoreboard's monitor runs before its reset block, counts that edge
       on the last reset's 48, and ``test=resets`` fails, on the release
       1.3 RTL too. The design's outputs were low by the reset's second
       edge (runs folder, the release 1.4 bench at 833 ps).
     - high
     - Since release 1.4.1 the bench makes each clock at exactly the
       period given, in whole steps of the simulator's precision, checks
       every edge, and stops at the start of a run whose period cannot be
       made. Resets change 0.1 ns or more from the edges that the clocks
       made, not from edges predicted from the period. The bench runs at
       832 ps, the period that timing signs off.
     - ``test=resets`` at 832 ps (sign-off), 1.0 ns (``make ci``), 833 ps
       and 833.333 ps; the stop at 833.333 ps in 1 ps steps
       (``make bench_periods``)
   * - G-4
     - The gate moves ran after the port-register pass, which had set the
       port registers' arrival. The stash port registers ended late and
       493 ``st_data`` outputs missed by 18.3 ps at global route.
     - high
     - The moves come ahead of the port-register pass, and a moved gate is
       not moved back up by it.
     - Global route of ``trial_p4``, sign-off port-register skew
   * - G-5
     - The gate pass claimed up to two moves, but after one the gate
       drives several buffers and stops. A move that lost slack was kept,
       and a gate could end over the slew limit without a message.
     - medium
     - One move, undone where the enable does not gain or the slew limit
       is broken; each move prints the gate's size and load slew.
     - The clock-tree log, sign-off clock slew
   * - G-6
     - The hold rules still reach the AW skid gates through ``aw_pop``,
       the B queue gates through ``last_pass`` and the staging buffer's
       write gates through ``accept``.
     - low
     - No RTL change. These enables are listed by class after routing and
       moved below a buffer where short of time.
     - ``path_classes.tcl`` at global and detailed route, sign-off setup
   * - G-7
     - The budget table had no row for a ready input into a clock gate's
       enable, nor for the macro write path, and no drop row.
     - low
     - The rows are part of the specification's budgets and plan.
     - Specification, section Budgets at SS
   * - G-8
     - The interface description gives reset lengths in cycles at 1.0 ns,
       the Clocking section says that every enabled register is gated,
       and the run record quoted another trial's gate figures.
     - low
     - The documents are corrected.
     - Document change
   * - D-1
     - Beats of one tile on consecutive cycles. The loop runs from one
       bank's ``rclk`` through its read data, a bank select, the forward mux
       and the 64-bit add to the write data of both banks, launched and
       captured through different gates, and ends near +5 to -20 ps
       against +47.1 ps in release 1.4.
     - high
     - Each bank has its own forward mux and add and writes only itself.
       The bank select follows the adders and feeds only the sum register
       and the fence capture. One bank's two gates share one buffer.
     - The tile-table loop's slack at global route of each floorplan,
       kept at +25 ps or better (``flow/scripts/bank_paths.tcl``), and
       sign-off setup
   * - D-2
     - 24 banks (5,619 um2) and about 9,600 um2 of cells and taps in the
       base's frozen core of 28,105 um2 start placement at 54%, where the
       block is sized at 46%, and the lost area comes out of the south
       band.
     - high
     - The derivative takes its own outline by the base's rule from its
       first synthesis, frozen at its RTL freeze. Pins keep their edges
       and order.
     - ``tests/check_layout.py`` utilization at the start of placement, and
       global route with no overflow in the south band
   * - D-3
     - The gates' test enable reaches the wrapper only through the twelve
       instances in the staging buffer and the tile table, so three
       released files would change, with nothing to show that the base's
       netlist and layout stay equal.
     - high
     - The base's files stay byte-identical. The derivative's changes are
       a patch applied by make to copies in its own build folder.
     - The base's rebuild gives release 1.4.1's DEF, GDS and SPEF by
       SHA-256, and the derivative's sign-off runs on the patched copy
   * - D-4
     - The ten staging read ports' enable and slot come combinationally
       from the arbiter's grant and drive gates clocked about 50 ps early
       on the macro branch.
     - medium
     - The path is timed as a class of its own from the first placement.
       The grant is registered only if that class fails.
     - The gate-enable class in each placement's timing
       (``flow/scripts/bank_paths.tcl``), and sign-off setup
   * - D-5
     - With lowest-free-slot allocation a full-rate stream turns over
       slots 0, 1 and 2, so bank 0 takes about two thirds of the staging
       accesses.
     - low
     - The plan no longer assumes an even split. The drop is judged with
       the workload's activity of each instance.
     - Sign-off's drop on the derivative's routed layout, with each bank's
       power listed
   * - P-1
     - Power and drop were taken over the whole workload run, with reset,
       programming, ramp and drain. The derivative's banks are clocked only
       when accessed, so its 25.9 mW and 0.60% VDD were about a quarter of
       its full-rate figures and judged no grid.
     - high
     - Sign-off takes power and drop between the workload run's figures
       ``workload_from_ns`` and ``workload_to_ns``, the rising edges that
       bound its throughput window, where every memory is written and read
       every cycle. Both grids were re-planned at their worst points.
     - Sign-off power and drop of both designs in the window, each
       memory's clock edges and accesses a cycle (``make
       memory_activity``), and ``make ir_map`` at 1.25 times
   * - P-2
     - The derivative's power goal was 1.05 times the base's whole-run
       figure, four times its own whole-run figure, so a bank gate stuck
       on would have passed.
     - medium
     - The goal is 1.05 times the base's window power from the same
       release's sign-off run.
     - The derivative's ``power_mw`` goal in its sign-off configuration
   * - P-3
     - The wrapper test moved its inputs only while ``clk`` was low, and a
       gate without its latch passed it.
     - low
     - The test also moves each gate's enable, bank bit and test enable
       while ``clk`` is high, and checks that a macro clock rises and falls
       only with ``clk`` and stays high for its whole high phase.
     - ``make wrapper_test`` with four planted faults, the latchless gate
       among them, in CI
   * - P-4
     - The opening comment of the derivative's macro placement script
       described the stacked columns, a trial.
     - low
     - The comment describes the row of bank pairs and names the trials.
     - Document change
   * - M-1
     - Setup at SS in ``func`` stayed under the +25 ps kept, at +24.7 ps
       (base, ``m_axi_bvalid``) and +18.2 ps (derivative,
       ``m_axi_wready`` into the W data gate, whose clock pin arrived
       about 164 ps before its registers').
     - medium
     - A clock gate whose enable comes from a port is cloned below its
       branch buffer after the tree. The timing ECO reads parasitics from
       the sign-off's extractor, reads the constraints after them, leaves
       ``scan_en`` out of setup repair, and repairs what is under +27 ps.
     - Sign-off of both designs (``signoff_27``, ``rf64_signoff_7``), with
       the worst path before and after in the release 1.6 record
   * - M-2
     - The base's port-register skew was met only by a buffer that the
       timing ECO added; the tree step had balanced four registers that
       joined the port registers only in the repair after it.
     - medium
     - The tree step takes the port registers again after its repair and
       balances the new set. The ECO's early-leaf step stays as a guard
       and names each buffer and net on its own.
     - ``make tree_skew`` on the routed layout before the ECO at SS, TT
       and FF, and the ECO's count of delayed leaves, on both designs
   * - M-3
     - Global route left 10 (base) and 35 (derivative) congested gcells
       before detailed routing.
     - medium
     - The core's M5 straps reach M8 through M7 straps in place of via
       stacks, port buffers are placed inside their port bands, and the
       south band's derate ends on a gcell row.
     - Global route of both layouts, with the trials in the release 1.6
       record
   * - M-4
     - The README held 369 lines and two pictures, and its headers and
       links named earlier runs.
     - low
     - A README of about 100 lines with one picture; the release history,
       views, commands and long open items in the documents; every header
       and link names its run.
     - Document change
   * - W-1
     - With five B responses held (one on the B port, four queued) and
       ``s_axi_bready`` low, the W skid buffer still took two beats; a
       last beat among them waited for ``s_axi_bready``, past the 9-cycle
       limit, with its tile's message and every later AW behind it.
     - high
     - ``s_axi_wready`` is high only while the skid buffer has a free
       entry and the queued responses plus the beats the buffer would
       then hold number at most four.
     - The last phase of ``test=backpressure``, which fails on the RTL
       before the repair
   * - W-2
     - Both sign-off modes held ``scan_en`` by case analysis, so no mode
       timed a path from it, while the timing ECO left it out of setup
       repair on the ground that sign-off timed it in ``shift``.
     - medium
     - ``shift`` mode leaves ``scan_en`` free, with 40% of the 5 ns period
       against ``clk`` and ``pclk``, and every path from it is
       bounded to one shift period.
     - Sign-off of both designs in ``shift``, and ``make
       scan_enable_timing`` for the scan-enable and test-enable pins
