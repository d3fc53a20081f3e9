=====================================
Cowlitz-ASR build and flow commands
=====================================

Cowlitz-ASR is built by make, from the RTL through the testbench, the
layout flow and the hand-off views to sign-off. Every generated file is
written under ``build/``. The derivative ``cowlitz_asr_rf64`` is built by
the same targets with ``DESIGN=rf64``, in ``build/rf64``.

Tools
=====

The project needs the sign-off command ``signoff``, the OpenROAD flow
scripts in ``$FLOW_HOME``, OpenROAD, Verilator and Python 3. The synthesis,
place-and-route, simulation and equivalence programs are named in
``tools/README.rst``, which also gives the program that runs each step.
Only a sign-off run that ends SIGNOFF PASS is signed off.

The test command is ``make ci``. ``.ci/run`` calls it in a fresh
environment.

Commands
========

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Command
     - Result
   * - ``make DESIGN=rf64 TARGET``
     - Any target below for the derivative, in ``build/rf64``. This
       covers its RTL copy (``rf64_rtl``), bench, flow, views
       (``views/rf64``), sign-off and checks.
   * - ``make DESIGN=rf64 rf64_start``
     - The derivative's committed release 1.5.1 layout, unpacked, with its
       digests checked and the layout and spare checks run on it.
       ``RF64_START_DIR=eco/rf64_release_1_5`` selects release 1.5's
       layout instead.
   * - ``make wrapper_test``
     - The derivative's memory wrapper alone in the team's simulator, with
       the gates' enables moved in the high phase, and its four planted
       faults, each of which must fail.
   * - ``make ci``
     - The derivative's steps (function checks with mutants and coverage,
       the wrapper test, the flow to placement with its checks,
       equivalence, early sign-off and layout checks). Beside them, for the
       base: function checks with mutants and coverage at the period of
       ``design.json``, the bench again at 1.0 ns, the bench in both
       simulators compared and at 833 ps and 833.333 ps, the edge check,
       the flow to placement with its checks, the equivalence proof of the
       placed netlist, the early sign-off, the layout, spare-cell and Vt
       checks with the unit tests of the project's checks, the committed
       release 1.4 start, the model checks and the planted faults of the
       placement checks.
   * - ``make bench``
     - Every run of the testbench in Verilator, at the period and precision
       of ``design.json``. ``BENCH_PERIOD``, ``BENCH_TIMESCALE`` and
       ``BENCH_DIR`` change them.
   * - ``make bench_sim``, ``make bench_compare``
     - Every run in the team's simulator, and the runs of both simulators
       compared by AW and W handshake cycles, totals and figures.
   * - ``make bench_periods``
     - The whole bench in the team's simulator at 833 ps and at 833.333 ps
       in 1 fs steps, and a run given 833.333 ps in 1 ps steps, which must
       stop at its start.
   * - ``python3 tests/bench_probe/probe_833.py``
     - The release 1.4 bench at 833 ps with display lines and a waveform
       window, which gives the figures of ``runs/bench_period_833.rst``.
   * - ``make model``
     - The Murphi models of fence release. This is outside CI and needs the
       Debian package rumur.
   * - ``make final``
     - The hand-off layout, through the flow from synthesis to the routed
       database, the timing ECO stage and a GDS without time stamps; for
       the derivative also the power recovery stage.
   * - ``make power_eco``
     - The power recovery stage on the timing ECO's routed database: logic
       cells off the clock network whose paths all keep 45 ps of setup
       slack take a higher threshold voltage, on the same footprint and
       wires, and the GDS is merged again. The derivative's hand-off
       layout; the base does not take it.
   * - ``make metal_eco``
     - The release 1.2 layout, made by the 1.2 patch on the committed 1.1
       layout (pin moves of the edit list, incremental routing, final
       report and GDS). This target and the three rows below serve only
       the release 1.2 patch, which no later layout needs; they are outside
       CI and the sign-off, and ran last in CI at commit ``fe265af``
       (release 1.6).
   * - ``make release_1_2_checks``
     - The release 1.2 layout rebuilt, with ``eco_cones``,
       ``eco_changes`` and ``masks`` and the unit tests of their
       scripts.
   * - ``make eco_cones``, ``make eco_changes``, ``make eco_paths``
     - The registers whose next state the 1.2 change moved, and the edit
       list checked on the 1.1 netlist. The patched DEF against the start.
       The slack of the patched paths.
   * - ``make masks``
     - The 1.1 and 1.2 GDS compared layer by layer, failing on any base
       layer.
   * - ``make bench_1_1``
     - The bench built against the release 1.1 RTL, which must fail at the
       13th stash beat.
   * - ``make release_start``
     - The start files of a later patch, written from a full build of a
       release.
   * - ``make next_start``
     - The committed release 1.4 start, unpacked with its digests checked,
       read in and written back unchanged, with the layout and spare
       checks.
   * - ``make scan_enable_timing``, ``make reset_paths``
     - Setup and hold from ``scan_en`` at every scan-enable and
       test-enable pin in ``shift`` mode, and the block's part of the
       bound on the ``rst_n`` and ``presetn`` paths in ``func`` mode, at
       SS, TT and FF, one session a corner, on the parasitics of the
       sign-off run ``SIGNOFF_RUN``.
   * - ``make congested_nets``
     - The gcell edges over the router's capacity after global route, the
       nets on them and the M6 tracks over the macro row.
   * - ``make views``
     - The hand-off views (GDS, LEF, Liberty of ``func`` at SS, TT and FF
       and of ``shift`` at SS and FF, netlist, SPEF at SS, TT and FF, and
       SDC of both modes) and a chip team's check of them.
   * - ``make update_views``
     - The text views of a build copied into ``views/``, which sign-off
       compares with a rebuild.
   * - ``make spare_check``
     - The spare-cell check on the routed DEF as it stands.
   * - ``make edge_check``
     - The RTL simulation in which every tracker entry register may change
       only on a rising edge of ``clk``.
   * - ``make signoff``
     - For the base and then the derivative: the full flow, the committed
       release 1.4 layout as a database for the frozen comparison, the
       views, the whole sign-off run and the project's own checks. These
       are the layout targets, pin order and spare cells, chain targets, Vt
       share, clock report, scan shift simulation and four-state reset
       simulation (section Sign-off). ``RELEASE=1`` runs the release bars of the sign-off
       command, and ``RECORD=1`` writes ``runs/signoff.csv``.
   * - ``make clock_tree``
     - The tree's buffers, and the insertion delay and skew of each clock
       at SS, TT and FF.
   * - ``make ir_drop``, ``make ir_map``
     - The project's static drop analysis at the power of a sign-off run
       (``SIGNOFF_RUN=build/signoff/NAME``), and its map at 1.25 times.
   * - ``make memory_activity``
     - The clock edges, writes and reads a cycle of each register file,
       and power by group, in the power window of a sign-off run
       (``SIGNOFF_RUN=...``).
   * - ``make grid_trial``
     - A routed layout (``GRID_DB``, or ``GRID_DEF`` read in) with its
       grid replaced by that of ``PDN_TRIAL`` and its macros moved by
       ``MACRO_MOVES``, and its drop at the power of a sign-off run.
   * - ``make power_sources``
     - The bump feed points of the sign-off configuration, from the
       floorplan.
   * - ``make doc_picture``
     - The README's layout picture, scaled by ImageMagick's ``convert``.

Sign-off
========

``make signoff`` runs the project's own checks beside the sign-off
command, and on ``route_22`` (``signoff_27``) and ``rf64_route_5``
(``rf64_signoff_7``) of release 1.6 every one of them passes. The checks
are the following:

- the hand-off views and their check, run first because sign-off compares
  the committed views with them;
- the layout targets (outline, utilization, macros, pins, chains traced
  from ``scan_in`` to ``scan_out`` with their lockup latches, chain
  balance and layers);
- the pin order and the spare cells;
- the chain targets (latches and scan wire length) and the SLVT share;
- the port-register skew at SS, TT and FF on extracted parasitics;
- the scan shift simulation through all 16 chains of the routed netlist,
  and the four-state reset simulation.

Sign-off compares the layout with the committed release 1.4 layout under
its frozen section, which holds the outline, ports, pins and pin order of
the base and the ports and pin order of the derivative. It judges the
period, the bench's clock period and the throughput as goals. In the base
it also plants six project faults, each of which must fail its check:
mutant 28, a second tracker register clocked on the falling edge, a spare
cluster taken out of the routed DEF, a spare input moved onto a signal, a
reset sweep of a fixed 60 steps, and a ``clk`` low phase one step long. The
derivative's sign-off plants four (faults 4 of 4 in ``rf64_signoff_6``).

Scripts for the run records
===========================

The run records take their figures from these scripts:

- ``flow/scripts/power_accounting.py`` gives power and area by cell group
  from a sign-off run;
- ``flow/scripts/scan_metrics.py`` gives the latches, branch entries, floor
  and scan wire length of a layout;
- ``flow/scripts/path_classes.tcl`` gives setup paths by class, with depth,
  fanout and span;
- ``flow/scripts/corner_timing.tcl`` times one mode at one corner with the
  parasitics of a layout.
