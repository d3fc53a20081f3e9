Release 1.7.1
=============

Release 1.7.1 sets the derivative's power goal from release 1.7's base and
meets it on the derivative's routed layout. The specification (section
Derivative with 64-entry register files, Power) and the design review
(P-2) hold the derivative's window power to 1.05 times the base's in the
same window and release. Release 1.7 kept the goal of release 1.6,
115.54 mW (1.05 times ``signoff_27``'s 110.043 mW), so its derivative's
114.975 mW passed at 1.051 times its own base's 109.379 mW. The goal is now
1.05 × 109.379 = 114.848 mW, rounded down to 114.84 mW as before. The
base's RTL, constraints, layout and figures are release 1.7's, and so are
the derivative's RTL, constraints and every budget but this goal.

Release commit and runs
-----------------------

Release 1.7.1 is commit ``06bd97f``, tagged ``release-1.7.1`` (a local
tag). Commits after it change only the documents and run records. In clean
checkouts beside the locked files:

* ``make signoff RELEASE=1`` on ``06bd97f`` built both designs from the
  RTL and signed both off with the release bars, every step passing, in
  5,449 s:

  - the base: sign-off run ``signoff_31``, SIGNOFF PASS with 32 checks
    passed (antenna and levels not applicable), frozen 4 of 4, goals 13 of
    13, faults 6 of 6, record 21 of 21; DEF, GDS and hand-off SPEF equal to
    release 1.7's (``8f71ecfc...``, ``67078fbd...``, ``d6881116...``);
  - the derivative: sign-off run ``rf64_signoff_12``, SIGNOFF PASS with 32
    checks passed (antenna and levels not applicable), frozen 2 of 2,
    goals 14 of 14 (``power_mw`` 114.76 at most 114.84), faults 4 of 4,
    record 21 of 21; DEF, GDS and hand-off SPEF equal to the working
    build's (below, Layout), and its power stage's report equal to the
    working one.

  Each run's lock check::

      PASS  lock         3 of 3 items passed

  (files: 0 of 13 locked files are missing or changed; pending: 0 pending
  rows are not on the locked list).
* ``.ci/run`` with an empty ``HOME`` (``make ci``) on ``06bd97f``: the
  base's 14 steps and the derivative's 6 passed, in 1,752 s (base:
  function 181 s, ``bench_1ns`` 150, ``bench_compare`` 148, ``bench_periods``
  35, edge 129, place 75, equiv 26, early 813, layout 13, layout tests 19,
  Vt 1, ``next_start`` 24, model 126, faults 9; derivative: function 187,
  wrapper 2, place 81, equiv 30, early 816, layout 15).
* ``.ci/run`` with an empty ``HOME`` on ``27022b3``, which records the
  release runs: 14 of 14 and 6 of 6 again, in 1,496 s.

The working run on this tree, ``make DESIGN=rf64 signoff_design RECORD=1``
at ``60153d6``, gave sign-off run ``rf64_signoff_11``, SIGNOFF PASS with 31
checks passed (antenna, levels and record not applicable), and every
project check of the chain passed. Its figures are in ``runs/signoff.csv``.
The base keeps release 1.7's working run ``signoff_29``.

The goal and its pending row
----------------------------

Commit ``1e0b075`` set ``power_mw`` to at most 114.84 mW in the
derivative's sign-off configuration and took the locked pending row
``cowlitz_asr_rf64:goals:power_mw`` into ``tb/pending``, since the
derivative's layout of release 1.7 misses the goal by 0.135 mW. No other
goal is defined against a figure of the same release: the base has no
power goal in its configuration, and the derivative's other goals are the
speed grade and the locked outline. The first sign-off of the new layout
(``so_1_7_1_a_rf64`` in ``runs/runs.csv``, on ``49838c4``) read 114.761 mW
and failed only on the goal check, which asks for the row's removal when
nothing fails under it; ``60153d6`` removed it.

Where the power goes
--------------------

The sign-off's per-instance power of ``rf64_signoff_9`` (release 1.7, TT,
window activity), grouped by kind:

==================================  ===========  ==========
group                               derivative   base
==================================  ===========  ==========
macros or banks                     81.420 mW    81.616 mW
registers                           11.244 mW    11.198 mW
repair buffers (``rebuffer*``)      6.447 mW     3.180 mW
other logic                         6.601 mW     5.286 mW
clock buffers                       5.553 mW     4.686 mW
hold buffers                        1.610 mW     1.455 mW
clock gates                         0.823 mW     0.369 mW
port buffers and the rest           1.277 mW     1.589 mW
total                               114.975 mW   109.379 mW
==================================  ===========  ==========

The derivative's excess is in its logic and clock tree over the larger
outline, and in its banks' leakage (3.09 mW against the base's macros'
1.55 mW); the banks' own power is the base's macros' within 0.2 mW. The
logic's leakage at TT is 0.11 mW, so a threshold-voltage change alone
cannot reach 0.135 mW through leakage. A bound trial
(``power_trial_vt_bound``) swapped every SLVT logic cell to LVT without
regard to timing: internal power fell as well, and the two together came
to 0.16 mW, so swaps on the cells with slack could reach the goal without
touching the placement or the wires.

Power recovery stage
--------------------

``make power_eco`` (``flow/power.mk``, ``flow/scripts/power_eco.tcl``)
runs after the timing ECO on its routed database, on parasitics extracted
as the ECO extracts them and the constraints read after them. Each logic
cell off the clock network that has SLVT or LVT, taken from the most setup
slack down, takes RVT, else LVT, and the swap stays only where every path
through the cell keeps 45 ps of setup slack: the ECO's +30 ps target and
15 ps for the load and slew that a swap changes on the paths beside it,
which the check of the cell's own paths does not see. The flavours of a
cell share footprint, pins and wires: the kit's LEF views differ only in
the threshold-voltage layers of their obstructions, and its GDS cells only
on layers 97 and 98 (all 212 cells of each flavour pair compared), so no
cell moves and no wire changes; the GDS is merged again. Registers, latches, clock buffers and gates, the
ECO's clock delays, macros and spare cells stay. The stage fails where the
swaps leave more ends under the ECO's setup or hold target than it found.
The derivative takes it as its hand-off layout; the base does not, and no
stamped file of the base's flow changed, so its layout is not rebuilt.

Trials, each in ``runs/runs.csv``:

- ``power_trial_router``: the router's own power recovery, limited to
  cells of the same footprint and to +30 ps of setup, changed no cell.
- ``power_trial_45``: the swaps above in a trial session, 8,602 cells,
  with setup +34.2 ps and hold +12.6 ps in the router's timer before and
  after. The sign-off's window activity, applied with the same swaps to
  ``rf64_signoff_9``'s database, read 114.761 mW.
- ``power_guard_20``: the stage given 20 ps, under the ECO's target, to see
  its own check fail: 9,702 swaps left 490 ends under +30 ps and the stage
  stopped with an error.

The stage on ``rf64_route_6`` (its report ``power_eco.txt``):

========================================  ==============================
item                                      figure
========================================  ==============================
candidates                                10,566 logic cells, SLVT or LVT
with 45 ps of setup slack or more         10,479
swapped                                   8,602: 5,075 LVT to RVT,
                                          3,151 SLVT to RVT, 376 SLVT to
                                          LVT
cells with an output, SL / L / R, before  4,361 / 9,059 / 48,203
after                                     834 / 4,360 / 56,429
router's timer, setup / hold              +34.2 / +12.6 ps before and
                                          after, no end under +30 / +12
========================================  ==============================

The power saved, from the sign-off's per-instance figures before and
after: 0.214 mW, of which 0.111 mW internal power, 0.080 mW leakage and
0.021 mW switching power.

Layout
------

``rf64_route_7`` is ``rf64_route_6`` after the stage: the same placement
and wires, 8,602 cells of another flavour. SHA-256 of the working build:

===========================  ==================================================================
file                         SHA-256
===========================  ==================================================================
derivative DEF               ``a7f06ee02a9e3cfc6b6a48d5f81338eb64cd23419a8e93751b3a25496c0bc4d5``
derivative GDS               ``fb6c5e61e65ec986d6f3315a7e15d786cda4587af3e9f3b1c4053ed4999d6d7f``
derivative SPEF (SS)         ``4f9e838e10d92116680f6f620600f0fac808a635a11c8184b7e19690d76c6c6e``
===========================  ==================================================================

The views were rebuilt (``make DESIGN=rf64 update_views``): the netlist
and the five Liberty models change, the LEF and SDC do not. Every model
lies within 4.7 ps of the routed netlist under the block's derate (4.0 ps
in release 1.7), at a ``sc_`` input's hold at SS.

Figures
-------

Derivative, ``rf64_signoff_9`` (release 1.7, ``rf64_route_6``) against
``rf64_signoff_11`` (release 1.7.1, ``rf64_route_7``); project figures from
``make DESIGN=rf64 scan_enable_timing``, ``reset_paths`` and ``ir_map`` and
``flow/scripts/bank_paths.tcl`` on each run's parasitics:

==========================================  ======================  ======================
figure                                      derivative 1.7          derivative 1.7.1
==========================================  ======================  ======================
window power                                114.975 mW              114.761 mW
window power against the base (109.379)     1.051 x                 1.049 x
goal                                        115.54 mW               114.84 mW
setup at SS, ``func``                       +33.7 ps                +33.7 ps
setup at SS, ``shift``                      +114.3 ps               +48.2 ps
hold SS / TT / FF, ``func``                 +31.1 / 20.7 / 12.6     +31.0 / 20.6 / 12.6
hold SS / TT / FF, ``shift``                +21.6 / 20.7 / 12.6     +31.0 / 20.6 / 12.6
tile-table loop at SS                       +73.0 ps                +46.9 ps
``scan_en`` setup / hold, flops             +2,287.8 / +20.9 ps     +2,178.6 / +41.8 ps
``scan_en`` setup / hold, gates             +2,319.8 / +78.8 ps     +2,210.6 / +102.0 ps
reset paths, block's part (``rst_n``)       132.7 ps                132.7 ps
port-register skew SS / TT / FF             16.0 / 15.0 / 15.7      16.0 / 15.0 / 15.7
clock-pin slew at TT                        34.7 ps                 34.7 ps
drop in the window, VDD / VSS               2.14% / 1.50%           2.15% / 1.49%
drop at 1.25 x, VDD / VSS                   2.68% / 1.87%           2.67% / 1.86%
SLVT share                                  7.1%                    1.4%
mutants (sign-off)                          29 of 30                29 of 30
gate-level simulation                       24 of 24                24 of 24
==========================================  ======================  ======================

The setup at SS in ``shift`` mode is now a crossing from the APB domain
into the core (``u_apb_slave.request_index[2]`` to
``u_descriptor_table.readback_limit[1]``) under its 832 ps bound; the
stage took that path's slack down to its 45 ps. Hold in ``func`` moved by
0.1 ps at most; in ``shift`` at SS it rose from +21.6 to +31.0 ps, so that
the worst ``shift`` hold path is now the ``func`` one. The window's drop on
VDD reads 2.15% against 2.14% although the power fell, at the same worst
point, bank 0 of ``u_data_sram_0``; the cause was not looked for. The
project's estimate at 1.25 times fell from 2.68% to 2.67%. Equivalence is proved and coverage is 100% of lines and
branches; lockups 438, chains within 0.98%, spares within 16.3 um, as in
release 1.7.

Not done or not checked
-----------------------

- Whole-run power was not measured; the locked window is the sign-off's
  figure.
- The stage's per-cell check sees only the paths through the swapped cell;
  the 15 ps over the ECO's target stands in for the rest, and the stage's
  check of every end under the targets, with sign-off's slack, judges the
  result.
- The margin under the goal is 0.08 mW. A later layout of the derivative
  that adds repair buffers may miss the goal again; the stage would then
  have only the cells with 45 ps of slack to give.
- DRC ran on 76 of the derivative's 378 windows, as in release 1.7.
- The base's working run is release 1.7's ``signoff_29``; the release run
  rebuilt the base and gave release 1.7's layout byte for byte.
- The goal of 114.84 mW was not run by sign-off on ``rf64_route_6``; that
  layout's 114.975 mW is ``rf64_signoff_9``'s figure under the same power
  check and window.
- No script or patch of an earlier ECO fell out of use: the timing ECO
  stage runs before the power recovery stage, as in release 1.7.
