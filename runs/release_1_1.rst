Release 1.1
===========

Release 1.1 is commit ``06b215c``. It adds 55 clusters of spare cells to
the layout (``route_9``), ships hand-off views that carry the block's own
derate in every arc and that sign-off compares with a rebuild, and adds the
edge check that fails on mutant 28. The RTL, outline, pins and targets are
those of release 1.0. A clean checkout of the commit, with an empty
``build/``, ran ``make ci`` and then ``make signoff RELEASE=1``.

An earlier candidate, ``53fb2ad``, failed ``make ci`` in the same kind of
checkout at its placement step::

  ci_checks: FAIL constraints: Warning: There are 110 unclocked register/latch pins.
      spare_00_flop_0/CLK

The placed design's constraint check took the spare flops' clock pins,
which are tied low by design, for unclocked registers. The check now
accepts exactly those pins, and a new fault case, a chained flop with its
clock taken off the tree, must still fail it. Its sign-off run was stopped
before it ended and is not counted.

``make ci`` passed every step::

  ci: function passed in 129 s
  ci: edge passed in 92 s
  ci: place passed in 43 s
  ci: equiv passed in 20 s
  ci: early passed in 431 s
  ...
  ci_faults: ci_unclocked_flop.tcl caught: constraints: Warning: There are 111 unclocked register/latch pins.
  ci_faults: 6 of 6 faults caught
  ci: faults passed in 9 s
  10 passed, 0 failed

The steps took 841 s in all.

``make signoff RELEASE=1`` synthesized, laid out, routed and passed the
ECO stage, built and checked the views, and ran the sign-off command with
``--release`` as run ``signoff_10``::

  PASS  rebuilt      9 of 9 items passed, 43 s
  PASS  mutants      2 of 2 items passed, 1160 s
  PASS  faults       3 of 3 items passed, 192 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS cowlitz_asr: 30 passed; not applicable: lock, frozen, antenna, levels

Every project check passed::

  PASS chain_trace: 18870 flops and 1932 lockup latches traced from scan_in to scan_out, 110 spare flops off the chains
  PASS clusters: 55 complete clusters of 55 planned
  PASS reach: every logic cell within 18.1 um of a cluster centre (limit 25); farthest input865 at (39.3, 120.8) um, from spare_46
  PASS vt: SLVT 2.4% of 57066 cells (limit 28%); L 5657, R 50059, SL 1350
  PASS clock_report: skew at the clk port registers 17.9 ps at SS (limit 30.0)
  PASS clock_report: skew at the clk port registers 15.7 ps at TT (limit 30.0)
  PASS clock_report: skew at the clk port registers 17.8 ps at FF (limit 30.0)
  SCAN SHIFT PASS: 16 chains
  reset X check: PASS (log in build/tb/xcheck/rtl.log)
  signoff: every step passed

The views check passed every item, and the rebuilt views equal the
committed ones. The rebuilt routed DEF has the same SHA-256 as ``route_9``
in the working build, and the run's figures equal ``signoff_9``'s: setup
+40.2 ps, hold +11.6 ps, static drop 1.65% on VDD and 1.55% on VSS at
73.7 mW.

Views
-----

The SHA-256 of the GDS and the SPEF of the release build, from its
``SHA256SUMS``::

  ec6be652b1f017c1e2f215e9bd18dfbe9795417255688f245a5fbaeb6f9ebdd5  cowlitz_asr.gds
  c6c59bbb06b6d938f2089c4c01925dfbd56ca4e3bf5a70e9ac2abdb230746aa2  cowlitz_asr_ss.spef
  c6c59bbb06b6d938f2089c4c01925dfbd56ca4e3bf5a70e9ac2abdb230746aa2  cowlitz_asr_tt.spef
  c6c59bbb06b6d938f2089c4c01925dfbd56ca4e3bf5a70e9ac2abdb230746aa2  cowlitz_asr_ff.spef

The three SPEF files are one extraction under three names, and equal
those of the working build byte for byte. The GDS does not repeat byte for
byte, because its header and each of its 264 structures carry the time at
which they were written. A record-by-record comparison of the release GDS
with the working build's, leaving out those dates, found all 11,211,933
records equal, so another build of this commit gives another SHA-256 for
the same layout.

Not checked
-----------

The lock check is N/A in a clean checkout, because it compares with a
locked copy that lies outside the repository. ``signoff_9`` compared it and
passed.
