Release 1.2
===========

Release 1.2 is commit ``353a70b`` (tag ``release-1.2``). It sets the stash
credits to 12, for a stash that holds 12 beats, as a metal-only patch on the
layout of release 1.1 (``route_9``, commit ``06b215c``). No cell, place or
fill cell changes. The patched layout is ``credits_12``. The release also
clears the LEF's M9 obstruction from the supply pins and writes the GDS
without time stamps.

A clean checkout of the commit, with an empty ``build/``, ran ``make ci``
and then ``make signoff RELEASE=1``.

``make ci`` passed every step, 1,084 s in all::

  ci: function passed in 147 s
  ci: edge passed in 103 s
  ci: place passed in 39 s
  ci: equiv passed in 17 s
  ci: early passed in 389 s
  ci: layout passed in 9 s
  ci: layout_tests passed in 21 s
  ci: vt passed in 1 s
  eco_cones: PASS the registers that differ are exactly those expected
  eco_cones: PASS the routed netlist matches the synthesized netlist on every common register
  eco_cones: the unpatched netlist fails, as it must
  def_changes: PASS no cell, pin, outline or supply wire changed
  gds_layers: 12 layers changed (M2 V1 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7), no front-end layer changed
  PASS used: 4 spares connected as the edit list has them, 13 spare pins moved
  ci: eco passed in 256 s
  ci: model passed in 96 s
  ci_faults: 6 of 6 faults caught
  ci: faults passed in 6 s
  11 passed, 0 failed

``make signoff RELEASE=1`` unpacked the 1.1 layout, applied the patch,
wrote the final report and the GDS, built and checked the views, and ran the
sign-off command with ``--release`` as run ``signoff_12``::

  PASS  rebuilt      9 of 9 items passed, 40 s
  PASS  frozen       11 of 11 items passed, 127 s
  PASS  bench        16 of 16 items passed, 681 s
  PASS  drc          3 of 3 items passed, 1017 s
  PASS  gatesim      24 of 24 items passed, 1029 s
  PASS  mutants      2 of 2 items passed, 1053 s
  PASS  rtl          6 of 6 items passed, 1106 s
  PASS  equiv        6 of 6 items passed, 1108 s
  PASS  faults       4 of 4 items passed, 193 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS cowlitz_asr: 31 passed; not applicable: lock, antenna, levels

Every project check passed::

  PASS chain_trace: 18870 flops and 1932 lockup latches traced from scan_in to scan_out, 110 spare flops off the chains
  PASS clusters: 55 complete clusters of 55 planned
  PASS used: 4 spares connected as the edit list has them, 13 spare pins moved
  PASS reach: every logic cell within 18.1 um of a cluster centre (limit 25); farthest input865 at (39.3, 120.8) um, from spare_46
  PASS vt: SLVT 2.4% of 57066 cells (limit 28%); L 5657, R 50059, SL 1350
  PASS clock_report: skew at the clk port registers 17.9 ps at SS (limit 30.0)
  PASS clock_report: skew at the clk port registers 15.7 ps at TT (limit 30.0)
  PASS clock_report: skew at the clk port registers 17.7 ps at FF (limit 30.0)
  PASS chip_read: 2 chip M9 wires on VDD pin shapes, clear of the block's obstructions
  SCAN SHIFT PASS: 16 chains
  reset X check: PASS (log in build/tb/xcheck/rtl.log)
  signoff: every step passed

The gate-level runs of the 12 bench runs passed on the resynthesized and on
the patched netlist, each from three random start states and from ones.
Coverage stayed at 100% of lines and branches, and the mutant check caught
29 of 30 (20 of 20 in control), with mutant 28 left as in release 1.1. The
release build's routed DEF, GDS, SPEF and every view equal those of the
working build byte for byte, and its figures equal ``signoff_11``'s, which
recorded ``runs/signoff.csv``. The lock check is not applicable in a clean
checkout, which holds no locked copy to compare with. ``signoff_11``
compared it and passed.

Edit list
---------

``eco/credits_12.tsv`` moves 16 pins. Every row moves one pin from one net
to another, and ``-`` is no net:

=================================================  ===  ==========================  =============================
instance                                           pin  from                        to
=================================================  ===  ==========================  =============================
``spare_30_ao22_0``                                A1   ``spare_30_tie_low``        ``net5915``
``spare_30_ao22_0``                                A2   ``spare_30_tie_low``        ``u_egress_stash._04422_``
``spare_30_ao22_0``                                Y    ``-``                       ``eco_stash_credit_next_4``
``u_egress_stash.stash_credit\[4\]$_SDFFE_PP1P_``  D    ``u_egress_stash._04422_``  ``eco_stash_credit_next_4``
``spare_30_ao22_1``                                A1   ``spare_30_tie_low``        ``net5759``
``spare_30_ao22_1``                                A2   ``spare_30_tie_low``        ``net5759``
``spare_30_ao22_1``                                B1   ``spare_30_tie_low``        ``u_egress_stash._04417_``
``spare_30_ao22_1``                                B2   ``spare_30_tie_low``        ``u_egress_stash._04417_``
``spare_30_ao22_1``                                Y    ``-``                       ``eco_stash_credit_next_3``
``u_egress_stash.stash_credit\[3\]$_SDFFE_PP0P_``  D    ``u_egress_stash._04417_``  ``eco_stash_credit_next_3``
``spare_30_nor2_1``                                A    ``spare_30_tie_low``        ``net5759``
``spare_30_nor2_1``                                B    ``spare_30_tie_low``        ``u_egress_stash._04410_``
``spare_30_nor2_1``                                Y    ``-``                       ``eco_stash_credit_next_2_n``
``spare_30_inv_0``                                 A    ``spare_30_tie_low``        ``eco_stash_credit_next_2_n``
``spare_30_inv_0``                                 Y    ``-``                       ``eco_stash_credit_next_2``
``u_egress_stash.stash_credit\[2\]$_SDFFE_PP0P_``  D    ``u_egress_stash._04410_``  ``eco_stash_credit_next_2``
=================================================  ===  ==========================  =============================

``net5759`` is the core reset and ``net5915`` its complement. The ``_044xx_``
nets are the 1.1 next states of ``stash_credit[4]``, ``[3]`` and ``[2]``.
The record of the patch, ``runs/metal_eco_credits_12.rst``, derives the
list from the changed registers.

Spares used
-----------

===================  ======  ===================================================================
spare                cell    function
===================  ======  ===================================================================
``spare_30_ao22_0``  AO22x1  next state of ``stash_credit[4]``: not reset and the 1.1 next state
``spare_30_ao22_1``  AO22x1  next state of ``stash_credit[3]``: reset or the 1.1 next state
``spare_30_nor2_1``  NOR2x1  next state of ``stash_credit[2]``, inverted
``spare_30_inv_0``   INVx2   next state of ``stash_credit[2]``: reset or the 1.1 next state
===================  ======  ===================================================================

The spare check on the routed DEF::

  PASS used: 4 spares connected as the edit list has them, 13 spare pins moved
  PASS ties: every input of an unused spare, and every unlisted input of a used one, is on its cluster's tie-low net
  note spares left: 1206 of 1210 unused (ao22 108, aoi21 55, buf 165, flop 110, inv 164, nand2 165, nor2 164, oai21 55, tie_high 55, tie_low 55, xor2 110), 4 used (ao22 2, inv 1, nor2 1)
  PASS reach: every logic cell within 18.1 um of a cluster centre (limit 25); farthest input865 at (39.3, 120.8) um, from spare_46
  note reach ao22: every logic cell within 18.6 um of a cluster centre with an unused ao22 (ao22 used up in spare_30); farthest u_egress_memory._04460_ at (86.5, 62.0) um, from spare_39

Masks changed
-------------

``make masks`` compares the GDS of the 1.1 start, merged from the committed
DEF, with the GDS of the patch, layer by layer::

  gds_layers: 12 layers changed (M2 V1 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7), no front-end layer changed

=========================================================================  =========
layers                                                                     state
=========================================================================  =========
M2, M3, M4, M5, M6, M7                                                     changed
V1, V2, V3, V4, V5, V6                                                     changed
M1, M8, M9, V7, V8, pins and labels                                        unchanged
well, fin, gate, gate cut, active, selects, LIG, LISD, V0, SDT, SLVT, LVT  unchanged
BOUNDARY, DIEAREA                                                          unchanged
=========================================================================  =========

The patch therefore costs 12 masks: six metal and six via.

Frozen figures
--------------

=============  =================  ===================
figure         edit list expects  sign-off ``frozen``
=============  =================  ===================
cells added    0                  0
cells removed  0                  0
cells resized  0                  0
cells moved    0                  0
nets rerouted  10                 10
=============  =================  ===================

The ten nets are the four new nets and the six whose pins the list moves.
``make eco_changes`` found no other net rerouted. The frozen check keeps
ports, clock tree, placement, base layers, pins, pin order, outline and the
wires of M8, M9, V7 and V8, 11 items, all passed.

Equivalence
-----------

Sign-off's ``equiv`` proves the patched layout's netlist equal to the
resynthesized 1.2 RTL, and ``rtl`` proves it equal to the 1.2 RTL, both
with every point decided::

  registers: 19321 of 19321 registers' next states proved equal to the synthesised netlist
  registers: 19321 of 19321 registers' next states proved equal to the RTL

Margins
-------

Figures of the release run beside release 1.1 (``signoff_10``), in ps
unless marked:

======================================  ========  =======================================  =====================
margin                                  bound     1.2                                      1.1
======================================  ========  =======================================  =====================
setup at SS with OCV, ``func``          +25       +40.2                                    +40.2
setup at SS with OCV, ``shift``         +25       +206.8                                   +206.8
hold, ``func``, SS / TT / FF            +10       +34.4 / +18.7 / +11.6                    +34.4 / +18.7 / +11.6
hold, ``shift``, SS / TT / FF           +10       +38.0 / +24.1 / +12.6                    +38.0 / +24.1 / +12.6
static drop at the workload, VDD / VSS  2.4%      1.65% / 1.55%                            1.65% / 1.55%
workload power (TT, estimate)           -         73.68 mW                                 73.68 mW
static drop at 1.25 times, VDD / VSS    3%        2.06% / 1.93%                            2.06% / 1.93%
port-register skew, SS / TT / FF        30        17.9 / 15.7 / 17.7                       17.9 / 15.7 / 17.8
chains                                  1%        15 x 1,249 or 1,250 and 126 on ``pclk``  the same
======================================  ========  =======================================  =====================

The 1.25 times figures come from ``make ir_map`` on ``signoff_11``'s power.
The port-register skew is the project's clock report. The chains are
traced on the patched DEF against the 1.1 chain files.

The patched paths, timed by ``make eco_paths`` in ``func`` mode with the
flow's extraction, one corner loaded:

===================  ===================  ==================
``D`` pin of         setup SS, 1.1 / 1.2  hold FF, 1.1 / 1.2
===================  ===================  ==================
``stash_credit[4]``  +365.5 / +281.7      +59.2 / +94.0
``stash_credit[3]``  +308.4 / +214.9      +63.3 / +88.9
``stash_credit[2]``  +307.8 / +235.2      +60.0 / +83.9
===================  ===================  ==================

The accelerator outputs whose latest path runs through the rerouted reset
net lost setup: ``s_axi_wready`` at SS went from +173.5 to +163.0 against
its budget, and the models' clock-to-output arcs of ``s_axi_wready``,
``s_axi_awready`` and ``s_axi_bvalid`` grew by up to 9.6 ps at SS.

Digests
-------

SHA-256 of the release build. Both GDS files are written without time
stamps, and the working build gave the same digests for both, and for
every view::

  8dadfcf87facb200089dd208e0c354fa8a7a2c4fe3e18a54617282b440c6f36d  release 1.1 routed DEF (route_9, the start)
  d19c272324bf5501a480e26f81981edb0739345ef4f1a093f0d47390a25eb4bf  release 1.1 GDS, merged from that DEF
  944e270ccf72c96a1ec32ad78b12b48686c933379aa527b649dd99fe37e1f001  release 1.2 routed DEF (credits_12)
  8a9eed82b4d4ae9b5b950970165ef74a56098f2e14740b2ae65b5bf934768265  cowlitz_asr.gds (release 1.2)
  3c58b067183bd237a4fd46af87a36c422f9c66211aba6c5fced6eac8afad82a9  cowlitz_asr_ss.spef, _tt.spef, _ff.spef

The 1.1 GDS digest equals that of the ``route_9`` GDS of the 1.1 build
with its time stamps removed. The three SPEF files are one extraction under
three names.

Not checked
-----------

Sign-off's DRC runs the kit's deck on 65 of the die's 325 windows. The
draw of ``signoff_11`` and of the release run included neither the patch's
cells nor its counter. Draws
of the same command with other seeds (``--seed``, ``--only drc``) included
the counter (seed 2) and cluster 30 (seed 5), and passed. The router's own
check of the rerouted nets found no violation.

The bench's run on the release 1.1 RTL (``make bench_1_1``) is outside CI,
because it reads the 1.1 RTL from the repository's history.
