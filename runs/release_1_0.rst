Release 1.0
===========

Release 1.0 is commit ``50090e3``. A clean checkout of it, with an empty
``build/``, ran ``make ci`` and then ``make signoff RELEASE=1``.

``make ci`` passed every step::

  ci: function passed in 167 s
  ci: place passed in 53 s
  ci: equiv passed in 29 s
  ...
  ci: model passed in 132 s
  ci: faults passed in 8 s
  9 passed, 0 failed

The steps took 944 s in all.

``make signoff RELEASE=1`` synthesized, laid out, routed and passed the
ECO stage (no violation, database unchanged), then ran the sign-off
command with ``--release`` as run ``signoff_7``::

  PASS  record       18 of 18 items passed
  SIGNOFF PASS cowlitz_asr: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Every project check passed: layout targets and pin order, Vt share (SLVT
1.3%), port-register skew (17.2, 15.4 and 15.9 ps at SS, TT and FF), the
scan shift simulation, the four-state reset simulation, and the hand-off
views with the new user's check. The rebuilt routed DEF has the same
SHA-256 as ``route_8`` in the working build, and the run's figures equal
``signoff_6``'s: setup +32.7 ps, hold +12.6 ps, static drop 1.77% on VDD
and 1.68% on VSS at 73.5 mW, and the same per-instance power.

Not checked
-----------

The lock check is N/A in a clean checkout, because it compares with a
locked copy that lies outside the repository; ``signoff_6`` compared it and
passed. The views of the release build were checked by ``make views`` but
are not committed.
