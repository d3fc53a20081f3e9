Static drop at the macro row
============================

The locked limits were corrected after ``signoff_4``: sign-off now takes the
power of ``fakeregfile_128x64`` from the kit's Liberty view alone, without
the extra 2.5 mW a macro. Run ``signoff_5`` repeated the whole sign-off on
``route_7`` with the corrected limits.

::

  fail drop/VDD: 2.49 % (at most 2.4), 17.4 mV at u_staging_buffer_u_data_sram_1_u_macro_clock7837 (27.16, 119.07)
  pass drop/VSS: 2.04 %, 14.3 mV near u_tile_table.u_written_sram.u_macro (227.77, 119.34)
  fail power_mw: 73.318, recorded as 103.32 (within 2.07)

The record item failed only because the recorded power still held the old
macro figure. The workload's power split, from the run's per-instance power:

=========================  =======
part                       mW
=========================  =======
macros (12)                66.5
clock tree and gates       2.9
other cells                3.9
total                      73.3
=========================  =======

Cause
-----

Nine tenths of the current is drawn at the macros along the north edge. The
row then ran from x = 2.1 to 238.6 um. The nearest VDD bump to its west end
is at (50, 50), 56 to 86 um from the two west macros, and the nearest VSS
bump to its east end is at (200, 50), 55 to 81 um from the two east macros.
The project's drop analysis (``make ir_drop``, which agrees with sign-off
within 0.5% here) splits the 17.3 mV at the worst VDD point into 13.2 mV in
M8 and M9 and 4.1 mV below them. M8 and M9 are at their densest legal
pattern, so the grid could only take the smaller part. Two grid variants
were tried on copies of the routed database with the same analysis: M5
straps every 2.7 um instead of 5.4 um gave 2.04% on VDD, and extra M5
straps at the rail ends 2.24%. Both cost M3 to M5 tracks and neither
addresses the distance.

Fix
---

The macro row is kept short and centred on the core. The pair channels
shrink from 19.0 to 8.64 um and take a soft blockage, so the row is 157.6 um
long and runs from x = 41.6 to 200.3 um. Each end then lies within about
50 um of a bump of each net, and the north-west and north-east corners hold
logic.

The first layout with the short row (``drop_1``) failed sign-off's
crossings check: the chains ran in a new order, and two synchronizer first
stages (``u_core_reset.first_stage`` and
``u_descriptor_table.u_request_sync.first_stage``) were followed by a flop
of another clock-gate branch, so each fed a lockup latch besides its second
stage. The stitcher now moves such a first stage ahead of the nearest flop
of its own branch, and ``drop_2`` passed crossings.

=============  ========  ========  ========  ========  ==========
layout, run    VDD       VSS       power     setup     hold
=============  ========  ========  ========  ========  ==========
route_7,       2.49%     2.04%     73.3 mW   +32.5 ps  +7.9 ps
signoff_5
drop_1,        1.65%     1.55%     73.5 mW   not run   not run
power and ir
drop_2, full   1.67%     1.55%     73.4 mW   +42.0 ps  -0.74 ps
=============  ========  ========  ========  ========  ==========

At 1.25 times the workload's power the drop scales to 2.09% on VDD, under
the requirement's 3%. ``drop_2`` failed hold by 0.74 ps at FF on two
endpoints (``u_staging_buffer.staged_meta[46]`` into the metadata macro's
``wdata_in[46]``). The next layout, ``route_8``, also balanced the port
registers in the clock tree, and its hold slack at FF is +12.6 ps (run
record Closure at the frozen outline). Setup at the flow's own estimate improved as
well, from +18.8 to +36.5 ps at the last stage, since the staging buffer's
write and read registers no longer spread over the whole north edge.

Not checked
-----------

``drop_1`` and ``drop_2`` are experiments on the way to the layout of
record and were not recorded with ``--record``. All drop figures rest on the
macro's typical-only view and are estimates.
