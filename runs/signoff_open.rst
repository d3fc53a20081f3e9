Sign-off of the routed design
=============================

Runs ``signoff_2`` and ``signoff_3`` followed the fixes listed in the record
of the first whole sign-off run. ``signoff_3`` ran on layout ``route_7`` and
wrote ``runs/signoff.csv`` with ``--record``. Its verdict is SIGNOFF OPEN:
every check passes but static drop, which stands in ``signoff/pending``.

``signoff_2`` still failed exceptions and crossings. The flow constraints
were edited while that run was reading them, so its exception report mixed
two versions of the file; ``signoff_3`` passed exceptions on one version.
The shift-mode crossing entry for the reset ports matched nothing once the
bypass was gone, and was removed.

Static drop
-----------

::

  fail drop/VDD: 3.3233 % (at most 2.4), 23.3 mV at u_staging_buffer_u_data_sram_1_u_macro_clock7837 (27.054, 119.07)
  fail drop/VSS: 2.6707 % (at most 2.4), 18.7 mV at u_tile_table_u_written_sram_u_macro_clock7836 (227.61, 119.34)

The workload's power is 103.3 mW at TT, and 96.5 mW of it is the twelve
macros. The kit's Liberty view of ``fakeregfile_128x64`` charges 1.345 pJ on
each edge of ``rclk`` and ``wclk``, which is 5.4 mW a macro at 1 GHz, and the
locked ``macro_mw`` adds the specification's 2.5 mW a macro on top of it.
The specification then took the macro models as carrying no power and
assigned 2.5 mW a macro, 30 mW in all; it has since been corrected. The cells draw about 7 mW. The drop peaks in the
north-west corner for VDD and the north-east corner for VSS, the corners of
the macro row farthest from a bump of each net: across the north-west
quarter the cells sit between 18 and 22 mV, so the drop is carried by the
M8 and M9 sheet, which is already at its densest legal pattern, and not by
the macros' own connection (3 mV).

The project's floorplan drop analysis at the specification's power model
(95 mW, macros at 2.5 mW and 65 mW spread over the cells) gave 1.40% on
each net. That figure rests on a typical-only macro model and on a power
estimate, and is not a sign-off result. The item is left open rather than
mended by a changed macro view.

=========  ===========  ===========  ==========  ========  =========
run        setup (ps)   hold (ps)    power (mW)  VDD drop  VSS drop
=========  ===========  ===========  ==========  ========  =========
signoff_1  +47.8        +1.4         not run     not run   not run
signoff_2  +35.6        +11.6        103.2       3.26%     2.66%
signoff_3  +32.5        +7.9         103.3       3.32%     2.67%
=========  ===========  ===========  ==========  ========  =========

Setup is the worst over both modes at SS and hold the worst at SS and FF.
The port registers of ``clk`` spread over 33.5 ps by the project's clock
report on the final layout, over the plan's 30 ps; the sign-off clocks
check allows 5% of the period about the mean and passes (39.6 ps).

``make signoff`` in a fresh clone of the final commit rebuilt the layout from
the sources and ended SIGNOFF OPEN with the same open item (lock was N/A
there, since the clone has no locked copy beside it). Of the project's own
checks, layout, Vt share, scan shift and reset X passed, the chain length
was printed as open, and the clock report failed at 33.5 ps, so the target
exits non-zero.
