====================
Cowlitz-ASR releases
====================

Cowlitz-ASR is released as the flat ASAP7 block ``cowlitz_asr`` with twelve
``fakeregfile_128x64`` macros. From release 1.5 the same commit also
releases the derivative ``cowlitz_asr_rf64``, in which each macro is
replaced by two banks of ``fakeregfile_64x64``. Each release has a local
tag (``release-1.0`` to ``release-1.7.1``) and was signed off from a clean
checkout of its commit with ``make signoff RELEASE=1``. The figures of each
release are in its record in the runs folder (``runs/release_1_0.rst`` to
``runs/release_1_7_1.rst``).

Release list
============

Each row names the release sign-off run of that release, and every one of
them ended SIGNOFF PASS.

.. list-table::
   :header-rows: 1
   :widths: 12 10 48 14 16

   * - Release
     - Commit
     - Change
     - Masks
     - Release sign-off run
   * - 1.0
     - ``50090e3``
     - First signed-off layout, ``route_8``.
     - all
     - ``signoff_7``, SIGNOFF PASS
   * - 1.1
     - ``06b215c``
     - 55 spare-cell clusters (layout ``route_9``). Hand-off views that
       carry the block's derate in every arc, ship no reset arcs, add TT,
       FF and ``shift`` models, are committed under ``views/`` and are
       compared by sign-off with a rebuild. An edge check that fails on
       mutant 28.
     - all
     - ``signoff_10``, SIGNOFF PASS
   * - 1.2
     - ``353a70b``
     - Stash credits from 16 to 12, as a metal-only patch on four spares
       of ``route_9`` (layout ``credits_12``). The LEF's M9 obstruction is
       clear of the supply pins, and the GDS is written without time
       stamps.
     - M2 to M7 and V1 to V6
     - ``signoff_12``, SIGNOFF PASS
   * - 1.3
     - ``f7035d8``
     - Chains ordered by clock-gate branch, with 442 lockup latches in
       place of 1,932, a smaller clock tree, and 0.36 mW and 411 um2 less
       (layout ``route_12``, with the same RTL, outline and pins).
     - all
     - ``signoff_17``, SIGNOFF PASS
   * - 1.4
     - ``ab109b2``
     - 1.2 GHz speed grade, with ``clk`` timed at 832 ps. The match
       register loads through an enable, the APB request rises in the
       setup phase, and no full-adder cells are used. Late-enable clock
       gates are moved below a buffer, port registers are held at the mean
       clock arrival and in their bands, the reset synchronizer is placed
       by the stash pins, macro clock buffers are placed on the straps and
       M6 is cleared over the macro row (layout ``route_20``).
     - all
     - ``signoff_21``, SIGNOFF PASS
   * - 1.4.1
     - ``9c7254e``
     - Testbench corrected. Clocks are made at exactly the period given,
       resets are placed by the edges that the clocks make, the reset sweep
       is as long as the transfers, and the accelerator model has no
       ordering races. The bench runs at 832 ps and in both simulators. The
       layout is still ``route_20``.
     - none
     - ``signoff_23``, SIGNOFF PASS
   * - 1.5 base
     - ``5c64c77``
     - ``cowlitz_asr`` unchanged. The same RTL files, and layout
       ``route_20`` rebuilt from them with release 1.4.1's DEF, GDS and
       SPEF.
     - none
     - ``signoff_24``, SIGNOFF PASS
   * - 1.5 derivative
     - ``5c64c77``
     - ``cowlitz_asr_rf64``, with two 64-entry banks behind their own clock
       gates for each 128-entry macro, as a patch on copies of the base's
       RTL. Its own outline (267.52 x 133.76 um, 10 bumps), banks in one
       row of pairs, layout ``rf64_route_3``, views in ``views/rf64`` and
       layout start in ``eco/rf64_release_1_5``.
     - all (new design)
     - ``rf64_signoff_3``, SIGNOFF PASS
   * - 1.5.1 base
     - ``147b98c``
     - Power and drop taken in the workload's full-rate window. Six M5
       strap pairs of its own over each macro, and a port-register leaf
       delayed by the timing ECO stage. New layout ``route_21`` on the
       frozen outline, pins and pin order.
     - all
     - ``signoff_26``, SIGNOFF PASS
   * - 1.5.1 derivative
     - ``147b98c``
     - The same window and macro straps, and M9 VDD-rich over the core's
       west 59.6 um. Power goal of 1.05 times the base's window power. New
       layout ``rf64_route_4``, with its views and layout start
       (``eco/rf64_release_1_5_1``) rebuilt.
     - all
     - ``rf64_signoff_6``, SIGNOFF PASS
   * - 1.6 base
     - ``fe265af``
     - Clock gates with port enables cloned below their branch buffers,
       port registers balanced again after the tree step's repair, the
       core's M5 straps carried to M8 on M7 straps, port buffers inside
       their bands, and a timing ECO on the sign-off's extraction. New
       layout ``route_22`` on the frozen outline, pins and pin order.
     - all
     - ``signoff_28``, SIGNOFF PASS
   * - 1.6 derivative
     - ``fe265af``
     - The same changes, and a power goal of 1.05 times the base's window
       power of ``signoff_27`` (115.54 mW). New layout ``rf64_route_5``,
       with its views and layout start (``eco/rf64_release_1_6``)
       rebuilt.
     - all
     - ``rf64_signoff_8``, SIGNOFF PASS
   * - 1.7 base
     - ``9758533``
     - ``s_axi_wready`` held low while the B queue could not take a
       response for every beat held; ``scan_en`` timed in ``shift`` mode;
       the timing ECO repairs to +30 ps and raises early port-register
       leaves after its gate delays. New layout ``route_23`` on the frozen
       outline, pins and pin order.
     - all
     - ``signoff_30``, SIGNOFF PASS
   * - 1.7 derivative
     - ``9758533``
     - The same changes, with the power goal of release 1.6. New layout
       ``rf64_route_6``, with its views rebuilt; no layout start
       committed.
     - all
     - ``rf64_signoff_10``, SIGNOFF PASS
   * - 1.7.1 base
     - ``06bd97f``
     - No change: release 1.7's layout ``route_23``, built again from the
       RTL with the same DEF and GDS.
     - none
     - ``signoff_31``, SIGNOFF PASS
   * - 1.7.1 derivative
     - ``06bd97f``
     - Power goal of 1.05 times release 1.7's base (114.84 mW), met by a
       power recovery stage after the timing ECO that gives 8,602 logic
       cells a higher threshold voltage. Layout ``rf64_route_7``, the
       placement and wires of ``rf64_route_6``, with its views rebuilt.
     - threshold-voltage layers
     - ``rf64_signoff_12``, SIGNOFF PASS

Building a release
==================

A release is built by checking out its tag and running ``make signoff
RELEASE=1``.

- At ``release-1.0`` and ``release-1.1`` this runs the full flow from the
  RTL (``route_8``, ``route_9``).
- At ``release-1.2`` it reads the committed 1.1 layout in
  ``eco/release_1_1``, applies the edit list ``eco/credits_12.tsv`` and
  signs off the patched layout.
- Release 1.3 runs the full flow from the 1.2 RTL again. It also rebuilds
  the 1.2 layout from the same committed start and edit list, because
  sign-off compares the new layout with it.
- Release 1.4 runs the full flow from its own RTL at 832 ps, and unpacks the
  committed 1.3 layout in ``eco/release_1_3`` for the frozen comparison.
  The 1.4 layout is committed in ``eco/release_1_4`` as the start of the
  next metal-only patch, and 1.3 stays buildable at its tag.
- Release 1.4.1 runs the same full flow, which gives release 1.4's layout
  again, and compares it with the committed 1.4 layout under the frozen
  section.
- Release 1.5 builds both designs. ``make signoff`` runs the base's steps
  and then the derivative's (``make DESIGN=rf64``). The derivative's RTL is
  the base's, patched by ``rf64/rtl.patch`` into its build folder, and its
  frozen section compares its ports and pin order with the committed 1.4
  layout.
- Release 1.5.1 builds both designs in the same way on the new grid. The
  base's frozen section now compares only its outline, ports, pins and pin
  order with the committed 1.4 layout.
- Release 1.6 builds both designs in the same way. Its timing ECO stage
  extracts the routed layouts with the extractor that the sign-off runs
  (``EXTRACT_RUN``, ``tools/README.rst``).
- Release 1.7 builds both designs in the same way. ``make ci`` no longer
  rebuilds the release 1.2 patch, which stays as ``make
  release_1_2_checks``.
- Release 1.7.1 builds both designs in the same way, which gives the base
  release 1.7's layout again. The derivative's hand-off layout passes
  through the power recovery stage (``make power_eco``) after its timing
  ECO.

Release 1.7.1
=============

Release 1.7.1 is commit ``06bd97f`` (tag ``release-1.7.1``), for both
designs. In a clean checkout of that commit beside the locked files,
``make signoff RELEASE=1`` built both designs from the RTL and ran the
sign-off command with its release bars on each. The base ended in sign-off
run ``signoff_31`` and the derivative in ``rf64_signoff_12``, each SIGNOFF
PASS with 32 checks passed, the lock check among them, and with no pending
row. Every project check of ``make signoff`` passed on both, in 5,449 s.
``.ci/run`` (``make ci``) on the same commit passed the base's 14 steps and
the derivative's 6 in 1,752 s.

Release 1.7.1 holds the derivative's window power to 1.05 times the base's
of the same release, 114.84 mW, and meets it at 114.761 mW; the base is
release 1.7's. The figures of the README's targets table are those of the
working runs ``signoff_29`` (base) and ``rf64_signoff_11`` (derivative),
recorded in ``runs/signoff.csv``. The release record is
``runs/release_1_7_1.rst``.

Release 1.7
===========

Release 1.7 is commit ``9758533`` (tag ``release-1.7``), for both
designs. In a clean checkout of that commit beside the locked files,
``make signoff RELEASE=1`` built both designs from the RTL and ran the
sign-off command with its release bars on each. The base ended in sign-off
run ``signoff_30`` and the derivative in ``rf64_signoff_10``, each SIGNOFF
PASS with 32 checks passed, the lock check among them, and with no pending
row. Every project check of ``make signoff`` passed on both, in 4,537 s.
``.ci/run`` (``make ci``) on the same commit passed the base's 14 steps and
the derivative's 6 in 1,642 s.

Release 1.7 holds ``s_axi_wready`` low while the B queue could not take a
response for every beat held, so no beat that the block takes waits for
``s_axi_bready``, and times ``scan_en`` in ``shift`` mode at every
scan-enable and test-enable pin. Setup at SS is +28.3 ps (base) and
+33.7 ps (derivative). The figures of the README's targets table are those
of the working runs ``signoff_29`` (base) and ``rf64_signoff_9``
(derivative), recorded in ``runs/signoff.csv``. The release record is
``runs/release_1_7.rst``.

Release 1.6
===========

Release 1.6 is commit ``fe265af`` (tag ``release-1.6``), for both
designs. In a clean checkout of that commit beside the locked files,
``make signoff RELEASE=1`` built both designs from the RTL and ran the
sign-off command with its release bars on each. The base ended in sign-off
run ``signoff_28`` and the derivative in ``rf64_signoff_8``, each SIGNOFF
PASS with 32 checks passed, the lock check among them, and with no pending
row. Every project check of ``make signoff`` passed on both, in 4,311 s.
``.ci/run`` (``make ci``) passed the base's 14 steps and the derivative's 6
in 1,526 s on ``d4ffd81``, which differs from ``fe265af`` only in the
derivative's layout start files.

Release 1.6 restores setup at SS of at least +25 ps in both designs (+31.6
and +29.3 ps), the port-register skew on the tree step's own result, and
cuts the congested gcells at global route from 10 and 35 to 2 and 2. The
figures of the README's targets table are those of the working runs
``signoff_27`` (base) and ``rf64_signoff_7`` (derivative), recorded in
``runs/signoff.csv``. The release record is ``runs/release_1_6.rst``.

Release 1.5.1
=============

Release 1.5.1 is commit ``147b98c`` (tag ``release-1.5.1``), for both
designs. In a clean checkout of that commit beside the locked files,
``make signoff RELEASE=1`` built both designs from the RTL and ran the
sign-off command with its release bars on each. The base ended in sign-off
run ``signoff_26`` and the derivative in ``rf64_signoff_6``, each SIGNOFF
PASS with 32 checks passed, the lock check among them, and with no pending
row. Every project check of ``make signoff`` passed on both. ``.ci/run``
(``make ci``) passed the base's 14 steps and the derivative's 6 in
1,433 s, and passed again in 1,623 s on commit ``4f99133``, which records
the release runs.

The testbench's locked pending list of release 1.5.1 holds one row, ``*``,
for the work of the release, and the project's list is empty, as the
release bars ask.

Power and drop are now taken in the workload's full-rate window. There both
grids of release 1.5 missed the 2.4% drop limit, with 2.41% (base) and
2.90% (derivative) on VDD. Both designs were re-planned and laid out again
on their frozen outlines, pins and pin order, and they meet the limit at
1.87% and 2.21%.

The figures of the README's targets table are those of the working runs
``signoff_25`` (base) and ``rf64_signoff_5`` (derivative), recorded in
``runs/signoff.csv``. The release runs equal them except for the RTL
simulation's run time. The release record is ``runs/release_1_5_1.rst``.

Whole-run power and drop
------------------------

Up to release 1.5 power and drop were taken over the whole workload run.
On that basis the base drew 88.1 mW with 2.27% drop on VDD (``signoff_22``,
layout ``route_20``), and the derivative 25.9 mW with 0.60% on VDD
(``rf64_signoff_2``, layout ``rf64_route_3``). These runs are of release
1.5's layouts. The whole-run power of the release 1.5.1 layouts was not
measured, since the locked window now applies to every sign-off run.

Cost of the 1.2 GHz grade
=========================

Release 1.4 is set against release 1.3 below, with the power of each
instance on the workload. Release 1.4's figures come from sign-off run
``signoff_19`` with the bench at 834 ps, and release 1.3's from
``signoff_17`` (the same figures as its working run ``signoff_15``). Cell
groups are counted by ``flow/scripts/power_accounting.py``. At 832 ps, in
run ``signoff_22`` on the same layout, the workload draws 88.071 mW, of
which 79.563 mW is in the macros, 3.848 mW in the clock, 2.718 mW in
sequential cells and 1.942 mW in combinational cells.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.4 at 1.2 GHz (``signoff_19``, bench at 834 ps)
     - Release 1.3 at 1.0 GHz (``signoff_17``)
   * - power: total, macros, less macros
     - 87.874, 79.376, 8.498 mW
     - 73.316, 66.442, 6.875 mW
   * - clock, sequential, combinational power
     - 3.839, 2.716, 1.943 mW
     - 3.118, 2.364, 1.393 mW
   * - internal, switching, leakage power
     - 82.286, 3.931, 1.657 mW
     - 68.565, 3.166, 1.585 mW
   * - cells, cell area
     - 59,762, 11,054.0 um2
     - 56,058, 10,815.6 um2
   * - synthesized cells
     - 43,118
     - 42,798
   * - clock-tree buffers: cells, area, power
     - 2,100, 322.1 um2, 3.159 mW
     - 2,134, 340.8 um2, 2.536 mW
   * - hold buffers: cells, area
     - 3,454, 306.9 um2
     - 3,456, 302.0 um2
   * - ``clk`` insertion at the registers, SS
     - 315.9 to 361.5 ps (45.6 ps)
     - 326.4 to 389.2 ps (62.8 ps)
   * - routed wire
     - 633,628 um
     - 615,047 um

In the 1.0 GHz bin the same layout draws 74.161 mW on the workload at
1.0 ns, with 66.513 mW in the macros, 3.263 mW in the clock, 2.504 mW in
sequential and 1.881 mW in combinational cells, or 7.649 mW without the
macros. Release 1.3 drew 73.316 mW, and 6.875 mW without the macros. The
grade therefore costs 0.77 mW outside the macros at 1.0 GHz, which comes
from its faster and larger cells. This figure comes from a sign-off power
run of ``route_20`` with the bench and the constraints at 1.0 ns, in a
scratch copy of the configuration, and is not a release run.

RTL changes
===========

The RTL is frozen at commit ``1b02328``, and a later change needs a reason
from a report, a review or a failing test. Release 1.2 made one change,
STASH_CREDITS from 16 to 12 for the size of the stash. Release 1.4 made
two, the match register's enable and the APB request in the setup phase.
Each is recorded with its reason in the specification, section RTL freeze.
Releases 1.4.1 and 1.5.1 change no RTL. The derivative's RTL, the patch of
commit ``d3dba31`` on the release 1.4.1 files, was frozen with its outline
after its first full sign-off pass (specification, section Derivative with
64-entry register files).
