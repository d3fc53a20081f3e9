Release 1.3
===========

Release 1.3 lays the release 1.2 RTL out again with the scan chains ordered
by clock-gate branch, to take back the area and clock power of the lockup
latches. It changes no RTL. Every mask changes; the outline, the pins and
their order are those of release 1.2.

Release commit and runs
-----------------------

Release 1.3 is commit ``f7035d8``, tagged ``release-1.3`` (a local tag).
Commits after it change only the README, run records and CI's unit tests
(a test of ``flow/scripts/power_accounting.py``). In a clean
checkout of ``f7035d8`` beside the locked limits:

* ``.ci/run`` with an empty ``HOME`` (``make ci``): 11 of 11 steps passed,
  1,147 s of steps (19 min 9 s with the package install). The lock check of
  its function step passed.
* ``make signoff RELEASE=1``: the full flow from the RTL, the release 1.2
  layout rebuilt for the frozen check, the views, and sign-off run
  ``signoff_17`` with the release bars: SIGNOFF PASS, 32 checks passed
  (lock and record among them), antenna and levels not applicable, no
  pending row. Every project check passed. 31 min 45 s in all.
* The release build's routed DEF, GDS, SPEF and every view are byte-equal
  to the working build's, and ``signoff_17``'s 103 figures equal
  ``signoff_15``'s.

A first clean checkout of ``f7035d8`` was made under the build cache, where
the locked limits cannot be reached: there ``make ci`` passed 11 of 11
steps and ``make signoff RELEASE=1`` gave run ``signoff_16``, SIGNOFF PASS
with 31 checks, but the lock check was not applicable there, since the
locked files were not beside that checkout, so both were run again beside
the limits as above.

The working-tree run ``signoff_15`` (``make signoff RECORD=1`` on the tree
committed as ``f634f3f``, layout ``route_12``) gave SIGNOFF PASS with 31
checks passed and antenna, levels and record not applicable, and every
project check of ``make signoff`` passed. Its figures are in
``runs/signoff.csv``.

What the sign-off command judged
--------------------------------

* Lock: the 11 locked files, the testbench among them, equal the locked
  copies; the pending list is the locked one (one row, ``cowlitz_asr:*``).
* Frozen, against the release 1.2 layout (``credits_12``, rebuilt from
  ``eco/release_1_1`` and ``eco/credits_12.tsv``, DEF SHA-256 944e270c...):
  ports, pins, pin order and outline, 0 changes each. Every other layer is
  new: 2,623 cells added, 4,841 removed, 17,277 resized and 52,042 moved
  against release 1.2.
* Goals: the recovery's power and area targets, 6.8746 mW without the
  macros (at most 7.1684) and 10,815.6 um2 of cells (at most 10,900.69),
  besides the locked goals.
* Faults: mutant 28 and a second falling-edge tracker register fail the
  edge check; a spare cluster taken out of the routed DEF and a spare input
  moved onto a signal fail the spare check.
* Equivalence: 19,311 register next states, 2,016 outputs, 18,870 clocks
  and resets and 1,752 macro inputs proved equal to the synthesized
  netlist; the RTL check passed.
* Gate-level simulation: the 12 bench runs on the synthesized and on the
  routed netlist from four start states, 24 of 24.
* DRC: 0 violations beyond the stock markers on the 65 of 325 windows of
  the default draw. Two more draws on the working build, ``--only drc
  --seed 2`` and ``--seed 3`` (65 windows each), passed too; their union of
  windows was not computed.

The project's own checks (``make signoff``): the views and their check,
layout targets with the chains traced from ``scan_in`` to ``scan_out``
through their 442 lockup latches, pin order, spare cells, the chain
targets, SLVT share, port-register skew at SS, TT and FF, the scan shift
through all 16 chains of the routed netlist, and the four-state reset
simulation.

Baseline and release 1.3
------------------------

Release 1.2 from ``signoff_12`` (its report and per-instance power table)
and its routed DEF; release 1.3 from ``signoff_15`` and ``route_12``'s
routed DEF. Cell groups by ``flow/scripts/power_accounting.py``, chains by
``flow/scripts/scan_metrics.py``, the tree by ``make clock_tree`` (one
session a corner, on the extraction of the port-register check).

============================================  ===================  ===================
figure                                        1.2                  1.3
============================================  ===================  ===================
lockup latches                                1,932                442
lockup latches' area / power                  422.5 um2 / 0.0891   96.7 um2 / 0.0087
                                              mW                   mW
branch changes (floor 433)                    1,932                442
scan wire length (nets joining SI pins)       134,611.1 um         138,367.0 um
                                                                   (+2.8%)
wire into lockup latches                      15,633.1 um          1,862.5 um
clock-tree buffers: count / area              2,263 / 370.0 um2    2,134 / 340.8 um2
clock-tree buffers' power                     2.7805 mW            2.5363 mW
``clk`` sinks at the tree builder             20,664               19,183
hold buffers: count / area                    3,862 / 340.1 um2    3,456 / 302.0 um2
cells / cell area                             58,276 /             56,058 /
                                              11,226.6 um2         10,815.6 um2
power_mw                                      73.683               73.316
macro_power_mw                                66.446               66.442
power less macros                             7.237                6.875
clock_power_mw                                3.359                3.118
sequential_power_mw                           2.443                2.364
combinational_power_mw                        1.435                1.393
leakage_power_mw                              1.598                1.585
internal_power_mw                             68.778               68.565
switching_power_mw                            3.307                3.166
routed wire                                   637,463 um           615,047 um
============================================  ===================  ===================

Power without the macros fell by 0.362 mW, against the 0.0687 mW that the
1,490 removed latches drew in release 1.2 (46.12 nW each on average), and
cell area by 411.0 um2, against their 325.9 um2. The rest came from the
tree (0.244 mW, 29.2 um2), the hold buffers (38.1 um2) and the other
logic.

The tree, insertion delay at the registers of ``clk`` (ps, earliest to
latest, and skew):

======  =========================  =========================
corner  1.2                        1.3
======  =========================  =========================
SS      343.2 to 410.2, skew 67.0  326.4 to 389.2, skew 62.8
TT      254.3 to 305.8, skew 51.6  240.3 to 294.7, skew 54.4
FF      203.5 to 247.6, skew 44.0  192.1 to 241.9, skew 49.8
======  =========================  =========================

On ``pclk``: 173.4 to 175.5, 127.4 to 130.2 and 101.3 to 104.2 ps in 1.2;
147.9 to 152.3, 108.8 to 112.5 and 86.6 to 89.9 ps in 1.3.

Margins
-------

=========================================  ======  =======================  =======================
margin                                     bound   1.2 (signoff_12)         1.3 (signoff_15)
=========================================  ======  =======================  =======================
setup SS, ``func`` / ``shift``             +25 ps  +40.2 / +206.8           +31.8 / +187.7
hold ``func``, SS / TT / FF                +10 ps  +34.4 / +18.7 / +11.6    +33.9 / +18.5 / +12.4
hold ``shift``, SS / TT / FF               +10 ps  +38.0 / +24.1 / +12.6    +34.6 / +22.6 / +12.8
static drop at the workload, VDD / VSS     2.4%    1.65% / 1.55%            1.98% / 1.69%
static drop at 1.25 times, VDD / VSS       3%      2.06% / 1.93%            2.47% / 2.11%
port-register skew, SS / TT / FF           30 ps   17.9 / 15.7 / 17.7       16.4 / 16.0 / 16.4
SLVT share                                 28%     2.4%                     1.6%
chains on ``clk``                          1%      1,249 or 1,250           1,238 to 1,260 (0.93%)
DRC, antenna                               0       0                        0
mutants, control, coverage                 85/70/  29 of 30, 20 of 20,      the same
                                           90%     100%
=========================================  ======  =======================  =======================

Digests
-------

SHA-256 of the release build's files, equal to the working build's:

========================================  ==========================================================================
file                                      SHA-256
========================================  ==========================================================================
routed DEF                                ``d09ef81c936cc68e28b050314a25b14457b800c398eca949a5ea019d42bc66b6``
GDS (without time stamps)                 ``6b4a988a9523eb61f3fc057cc6b69fa669c5b4701849f28f5ade944419d8cec3``
SPEF, SS, TT and FF (one extraction)      ``6e14e661b29f620153cb8bb2da2abefd95065ea1e727a9b477616da341d9dd23``
global placement DEF                      ``7e9bdc82de9bb6b136b6596c3e94099d76f8d61410c791999d5050b08e9c3e19``
release 1.2 layout, rebuilt (frozen ref)  ``944e270ccf72c96a1ec32ad78b12b48686c933379aa527b649dd99fe37e1f001``
========================================  ==========================================================================

The routed DEF, floorplan, global placement, chain files and netlist are
committed in ``eco/release_1_3`` with these digests (``SHA256SUMS``). The
LEF's pins equal release 1.2's: the views check finds the LEF's 2,774
signal pins equal to the routed DEF's, and sign-off's frozen check finds
the DEF's pins unchanged from release 1.2's; the PIN blocks of the two
LEF files are also equal text, with the supply pins now after the signal
pins.

Open
----

* Global route ends with 68 gcell edges one track over the router's
  derated capacity, none over the real capacity, after three attempts
  (``runs/lockup_recovery_1_3.rst``); the target of no overflow is not met.
* Setup at SS fell to +31.8 ps and the static drop rose to 1.98% (VDD),
  both within their bounds and not worked on further.
* The rule that allows a crossing without a lockup latch was not tried.
* The items of release 1.2 that this release does not touch stay open
  (README, What is open).
