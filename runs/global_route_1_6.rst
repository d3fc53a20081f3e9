Global route congestion, release 1.6
====================================

Release 1.5.1's layouts left 10 congested gcells at global route in the
base (1 M2, 5 M3, 1 M5, 3 M6) and 35 in the derivative (3 M2, 2 M4,
30 M6), and detailed routing started on them. Two causes were found on
the congestion maps and the nets over each marker, and a third appeared
once the first two were removed. The counts are the flow's own line from
``flow/scripts/post_global_route.tcl`` in ``5_1_grt.log``; every trial was
judged there, before detailed routing.

Strap columns
-------------

Every one of the derivative's 30 M6 markers, both of its M4 markers, two
of its three M2 markers and the base's three M6 markers lay in the gcell
column of a VDD and VSS pair of the core's M5 straps (x 109.4 to 110.0,
120.8, 126.0, 131.1 to 131.7 and 136.8 um in the derivative, y 18 to
47 um; 56.35 and 148.15 um in the base). The grid joined each M5 strap to
the M8 straps of its net with a via stack at every crossing, with an M6
and an M7 pad in each, so an M6 pad stood every 0.52 um along each pair.

The grid's own cost to the router was read by routing a copy of the
derivative's ``4_cts.odb`` with every signal net removed. Over the egress
area (x 100 to 145 um, y 20 to 52 um) the grid took, of 8.9 M6 tracks a
gcell edge:

=================================  ======================  ===============  ===========
M6 gcell edge                      stacks, two cut rows    stacks, one row  M7 straps
=================================  ======================  ===============  ===========
away from the straps               3.34                    3.34             3.34
holding the strap pair             6.28                    5.45             3.34
beside the pair                    5.04                    4.55             3.34
=================================  ======================  ===============  ===========

With signals the strap-column edges read 8.9 of 8.9 on average against
6.4 to 7.2 beside them, so the signal demand across them was no higher
than elsewhere. Of the 95 nets on the derivative's over-capacity M6
edges, 52 were repair-buffer nets running 40 to 90 um east into the egress
units, 33 egress stash and system-cache nets and 4 egress clock nets.

The core's M5 straps now reach M8 through M7 straps of 0.16 um over each
M5 pair, joined to the M6 straps where they cross and to every M8 strap of
their net (``flow/scripts/pdn.tcl``). The macros keep their own stacks. The
M7 straps take M7 tracks in the same columns (2.0 to 6.0 of 8.9 with no
signal nets), where vertical demand is low.

Port buffers
------------

The base's vertical cluster on M3 and M5 at x 49 to 55 um, y 16 to 17 um
lay on the top edge of the ``s_axi`` port band. The port buffers are made
after the port bands are drawn and are not members of them, so global
placement kept them out: 503 of 706 input buffers and 1,299 of 1,982
output buffers stood at y 16 to 20 um. Each port net ran from its pin up
to its buffer and back down to its register (``net1373``: ``input1373`` at
(50.5, 18.0) um, its register at (51.0, 6.9) um), crossing the band twice.
After global placement each port buffer is now put inside its band,
straight north of its pin, at the mean height of the cells on its other
net, in the upper half of the band and at least 1 um below its top
(``flow/scripts/scan_after_place.tcl``, 2,606 buffers in both designs).

South band row
--------------

With both changes and the release 1.6 clock tree, each design stopped
once with a full gcell in the row from 4.56 to 5.13 um (capacity 5 and 3,
usage equal), among port registers and a clock leaf. The south band's
derate of 0.3 on M2, M4 and M6 reached 5 um, so it covered that whole
row although the row lies mostly above the band. Ended at 4.5 um, on that
row's lower edge, the band's new top row (3.99 to 4.56 um) filled on the
base's next layout in the same way, under a clock leaf of the ingress
port registers. The band now ends at 3.9 um (``SOUTH_BAND_HEIGHT``),
below the rows where the port registers' clock leaves and nets run east
and west, and no later layout of either design stopped there.

Trials
------

=======================  ================================================  =====================  ======================
Trial                    Change                                            base                   derivative
=======================  ================================================  =====================  ======================
release 1.5.1            as built                                          10                     35
one cut row              stacks with one row of cuts, global route alone   10 (the south cluster  7 (3 M2, 2 M4, 2 M6)
                                                                           moved to M7)
port buffers             port buffers in the bands, floor 5 um             1 (M6, strap column)   21 (19 in strap
                                                                                                  columns)
port buffers, one row    the same with one row of cuts                     1 (strap column)       3 (strap columns)
M7 straps, floor 5 um    M7 straps, port buffers no lower than 5 um        1                      1 in the south band,
                                                                                                  flow stopped
M7 straps, floor 6 um    the same, no lower than 6 um                      3, 1 in the south      2 (M2)
                                                                           band, flow stopped
M7 straps, upper half    port buffers in the band's upper half             2                      0
M7 straps, 1 um margin   and at least 1 um below the band's top            1 (M2)                 0
release 1.6, first       the above with the release 1.6 clock tree         1, in the south band,  2, 1 in the south
                                                                           flow stopped           band, flow stopped
south band to 4.5 um     the band ending on a gcell edge                   0                      2 (M2)
V6 cut pitch             the M7 straps' vias at a 78 nm cut pitch          2, 1 in the south      1
                                                                           band, flow stopped
south band to 3.9 um     the band's top row below the port registers'      1 (M2 full)            1
                         nets
gate copies sized        the clock tree's gate copies sized for slew       1                      0
release 1.6              enable buffers for the gate copies                2 (M2 full)            2 (M2)
=======================  ================================================  =====================  ======================

The trials up to the 1 um margin ran on release 1.5.1's clock tree; a
second run of that trial wrote the same ``5_1_grt.odb`` and count. The
rows from ``release 1.6, first`` on are full flows of this release's
scripts as they stood at each step; the clock tree and the timing ECO
changed between them (release record, M-1).

What is left
------------

Each design reached 0 in one of the runs above, but the released layouts
keep two markers each. In the base both are M2 gcells at (211.5, 15.4)
and (217.7, 74.7) um whose usage equals their capacity, with no edge over
it (``make congested_nets`` finds none). In the derivative two M2 edges
are one track over, at (196.1, 39.3) um in the core and (59.9, 81.5) um
over the macro row, under 9 nets (clock leaves, scan and logic). In every
case the layers above have room, so this is pin access on M2 among dense
registers, and each change above moved such single edges rather than
removing them. Three different attempts at the causes found on the map
(the grid, the port buffers and the south band) leave them, so 2 is the
figure of each released layout and 0 the best seen. Detailed routing ends
clean in both.

Drop of the new grid
--------------------

The grid was first judged with ``make grid_trial`` on release 1.5.1's
layouts at the power of ``signoff_25`` and ``rf64_signoff_5``, worst drop
in % of 0.7 V (limits 2.4% at the window's power, 3% at 1.25 times):

====================  ==========  ==========  ===============  ===============  ==========  ==========  ===============  ===============
Grid                  base VDD    base VSS    base VDD 1.25x   base VSS 1.25x   rf64 VDD    rf64 VSS    rf64 VDD 1.25x   rf64 VSS 1.25x
====================  ==========  ==========  ===============  ===============  ==========  ==========  ===============  ===============
stacks (1.5.1)        1.86        1.88        2.33             2.34             2.20        1.60        2.74             1.99
stacks, one cut row   1.91        1.92        2.38             2.40             2.20        1.68        2.75             2.10
M7 straps             1.92        1.80        2.40             2.25             2.15        1.54        2.68             1.92
====================  ==========  ==========  ===============  ===============  ==========  ==========  ===============  ===============

The release 1.6 layouts' own drop is in the release record.
