Power grid and drop at the floorplan
====================================

The grid of ``flow/scripts/pdn.tcl`` was checked with a static drop analysis
on the real bumps, before routing, for the split of 2.0% in M8 and M9 and
0.4% below them.

Grid
----

M1 and M2 carry the rails, M5 its straps at 5.4 um, and M8 and M9 their
densest legal pattern: 0.48 um straps on a 0.52 um pitch with the nets
alternating, and 4 x 4 cuts at every crossing of one net.

The first grid joined each M6 strap to the M8 strap above it with
``add_pdn_connect -layers {M6 M8}``. M6 and M8 run in parallel, so the tool
made one via array along the whole strap, and its M7 landing became a
horizontal bar across the core every 2.6 um::

    via6_7_212220_288_4_659_322_78    (a 212 um long array)

That bar closes every vertical M7 track, the upper pin layer of the south
edge included. M8 now comes down only where it crosses an M5 strap of its
net, through M6 and a 0.12 x 0.48 um M7 pad, which costs about four M7 tracks
in every 5.4 um.

M6 runs at 5.2 um in place of 5.4 um. That is five M8 pitches of one net, so
each M6 strap lies centred under an M8 strap of its own net (23 of 23 for
VDD and 22 of 22 for VSS in the floorplan DEF). At 5.4 um the straps would
drift by 0.2 um each, and most would sit across two M8 straps.

Analysis
--------

Bumps stand on a 50 um grid from the die origin, and the eight whose centres
lie inside the 241.704 x 120.852 um die feed it, four of each net. Each
20 um opening feeds its net's M9 straps inside it, at 2 um steps along each
strap, which gives 760 VDD and 730 VSS feed points (``flow/scripts/bumps.py``
writes them for ``power.sources``).

The peak of 95 mW at TT (0.7 V) was put on the placed design: 2.5 mW at the
pins of each macro and the remaining 65 mW spread over the cells by area,
since the plan then took the macro models as carrying no power. The kit's
Liberty view does carry clock-pin power, which the section below takes up.
M8 and M9 take 0.4 ohm a square,
as in sign-off. The share of M8 and M9 is the whole drop less the drop with
M8, M9 and V8 made ideal. These figures are estimates.

====  ==========  ==========  =============  ==============
net   whole       M8 and M9   below M8       limit
====  ==========  ==========  =============  ==============
VDD   9.78 mV     7.36 mV     2.42 mV        16.8 mV
      1.40%       1.05%       0.35%          2.4% (2.0/0.4)
VSS   9.83 mV     7.10 mV     2.73 mV        16.8 mV
      1.40%       1.01%       0.39%          2.4% (2.0/0.4)
====  ==========  ==========  =============  ==============

The layers below M8 use 0.39% of their 0.4%, so they have the least room:
the drop there is mostly in the M1 and M2 rails between M5 straps.

The same analysis in openroad on the ``trial_2`` placement read 1.46% and
1.38% against 1.47% and 1.28% from the place-and-route tool, so the two agree
to within a tenth. A first attempt without a Liberty loaded left the wire
values three orders of magnitude low and is not counted.

Why the estimate was far off
----------------------------

Sign-off on the routed ``route_7`` (signoff_3) measured 3.32% on VDD at
103.3 mW, against 1.40% estimated here at 95 mW. The total power was close,
but its distribution was not. The estimate put 30 mW in the macros and
spread 65 mW over the cells by area, so most of the current entered the
grid evenly over the whole core. The workload's own activity gives the
cells only about 7 mW, while the kit's Liberty view of the macros charges
1.345 pJ on every edge of ``rclk`` and ``wclk``, 5.5 mW a macro, and that
run added the requirement's 2.5 mW a macro on top. Nine tenths of the
current was therefore drawn along the north row, and most of it at macros
that stood 55 to 85 um from the nearest bump of their net. A drop in a
resistive grid is set by where the current is drawn, not by the total.

The analysis of ``flow/scripts/ir_drop.tcl`` now takes a sign-off run's
power of each instance and draws it at that instance's pins, with the same
feed points as sign-off. On ``route_7``:

=========================================  ==========  ==========
power                                      VDD         VSS
=========================================  ==========  ==========
signoff_4 (macros at 5.5 + 2.5 mW),        23.14 mV    18.65 mV
103.3 mW; sign-off                         (23.26)     (18.70)
signoff_5 (macros at 5.5 mW), 73.3 mW;     17.32 mV    14.23 mV
sign-off                                   (17.40)     (14.26)
=========================================  ==========  ==========

The corrected estimate agrees with sign-off within 0.5% on each net. On the
placed database, before the tree, the same power gives 15.69 mV and
12.88 mV: the placed design has no macro clock buffers yet, and these sit
at the ends of the top rails, where they add about 1.5 mV locally. The
regional part, which the floorplan decides, is the same at placement and
after routing, so floorplan and grid changes are judged at placement with
this analysis and confirmed by sign-off.

Not checked
-----------

The activity of the real workload, the clock tree and routing are not in
these figures. The sign-off drop check on the routed layout replaces them.
