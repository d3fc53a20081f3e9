Supply pin access in the hand-off LEF
=====================================

The block's supply pins are the M9 stripes of its power grid, 228 VDD and
227 VSS rectangles 0.48 um wide at a 0.52 um step, from x 2.112 to 238.672
and y 2.151 to 120.969, and the chip joins them on M9. The hand-off LEF of
``route_9`` (release 1.1), written with bloated occupied layers, carries one
M9 obstruction over the whole outline (0 0 245.92 122.96). Every supply pin
shape therefore lies under an obstruction, and a chip's router reads it as
foreign metal. The views check passed this LEF because ``lef_obstructions``
judged only that the routed layers were covered.

The routed DEF has no M9 in any signal net. Its M9 holds only the supply
stripes and the V8 landings inside them, so opening M9 round the stripes
shows the chip no block metal that is not a pin.

Change
------

``flow/scripts/lef_supply_pins.py`` rewrites the M9 obstruction of the
written LEF. The new obstruction is the old one less the supply pin shapes,
each grown by the minimum M9 spacing of the technology LEF (0.04 um, the
first entry of its spacing table). The halo keeps a chip wire laid flush on
a stripe at the spacing from the obstruction. The 0.04 um gaps between the
stripes close under it, since no wire fits there, and what is left is a
frame of four rectangles round the mesh:

======  =============================
Side    Rectangle (um)
======  =============================
bottom  0 0 245.92 2.111
left    0 2.111 2.072 121.009
right   238.712 2.111 245.92 121.009
top     0 121.009 245.92 122.96
======  =============================

Only those RECT lines change. M1 to M8, the implant layers and the rest of
the text are left as written. A second pass over the result gives the same
bytes (SHA-256 ``0a67800a…d39d1f`` both times).

``lef_obstructions`` now also fails where an obstruction shape on a supply
pin layer overlaps a supply pin shape or lies closer to one than the
layer's minimum spacing, which it reads from the technology LEF
(``--tech``, by default the kit's). If the file or the layer's spacing
cannot be read, the check fails. The coverage test of the routed layers is
kept.

Results
-------

Both forms of the release 1.1 LEF were checked in full, each in a copy of
``build/flow/views`` with its own SHA256SUMS, against the route_9 DEF. The
check took 36 s on 4 threads, and every other item passed in both runs::

  FAIL lef_obstructions: M9: 1 of 1 obstruction shapes over supply pin shapes, which the chip cannot reach ((0.000, 0.000, 245.920, 122.960) over VDD (2.112, 2.151, 2.592, 120.969))
  PASS lef_obstructions: obstructions cover the outline on every routed layer (M1, M2, M3, M4, M5, M6, M7, M8); supply pins on M9, clear of the obstructions by the minimum spacing (M9 at least 0.040 um)

The check's own tests add the old form, a frame drawn 0.02 um too close and
a frame with M8 half open, and all 17 tests of ``test_check_views.py`` pass::

  FAIL lef_obstructions: M9: 1 of 5 obstruction shapes within the minimum spacing of 0.040 um of supply pin shapes ((0.000, 2.111, 58.772, 121.009) 0.020 um from VSS (58.792, 2.151, 59.272, 120.969))
  FAIL lef_obstructions: 1 of 8 routed layers not obstructed over the outline (M8)

For the chip-level read, the technology LEF and the block LEF were read
with no cell library, and a top DEF placed the block once at (7, 8) with
two chip M9 wires, each exactly over a VDD stripe: the leftmost one and an
inner one. A short script listed the block's M9 obstruction boxes that
overlap each wire. The router and OpenROAD printed the same lines. With the
LEF as written::

  chip M9 wire (9.112 10.151 9.592 128.969) on a VDD pin shape: yes
    block obstruction boxes overlapping it: 1 (7.000 8.000 252.920 130.960)
  chip M9 wire (66.312 10.151 66.792 128.969) on a VDD pin shape: yes
    block obstruction boxes overlapping it: 1 (7.000 8.000 252.920 130.960)

and rewritten::

  chip M9 wire (9.112 10.151 9.592 128.969) on a VDD pin shape: yes
    block obstruction boxes overlapping it: 0
    nearest block obstruction: 0.040 um
  chip M9 wire (66.312 10.151 66.792 128.969) on a VDD pin shape: yes
    block obstruction boxes overlapping it: 0
    nearest block obstruction: 0.040 um

==========================================  ==============  ==========
Release 1.1 LEF                             As written      Rewritten
==========================================  ==============  ==========
M9 obstruction rectangles                   1               4
Obstruction boxes over a chip VDD wire      1               0
Nearest obstruction to that wire (um)       0 (overlaps)    0.040
``lef_obstructions``                        FAIL            PASS
==========================================  ==============  ==========

Not checked
-----------

No chip router routed or strapped to the pins. OpenROAD's rule check
(``drt::check_drc``) over the same top reported no violation with either
LEF. The chip wires were special wires and the block is fixed, so that
check compared only fixed shapes and does not tell the two LEFs apart.

The frame still blocks any chip M9 wire that crosses the block's edge.
Chip M9 that joins the stripes must lie inside the frame, over the pins.

The technology LEF sets ``USEMINSPACING OBS OFF``, so a checker that takes
the frame at its drawn width (2.072 um on the left, 7.208 um on the right)
asks 1.0 um between a side of the frame and the outermost VDD stripe over
its 118.8 um run. The frame keeps 0.04 um there, the layer's minimum. No
checker was run to see whether a chip's tools apply that rule to an
obstruction.

``make views`` now rewrites the LEF after the abstract is written, and the
views check runs the chip-level read (``tests/chip_read``) on the result.
On the LEF as written that read fails::

  FAIL chip_read: 2 of 2 chip M9 wires miss a VDD pin shape or meet a block obstruction
