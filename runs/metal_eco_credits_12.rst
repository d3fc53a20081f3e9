Metal-only patch: stash credits from 16 to 12
=============================================

Release 1.2 changes the stash credit counter's reset value from 16 to 12
on the release 1.1 layout (``route_9``) without touching its base layers.
The counter keeps its 5 bits, so the RTL change moves only reset values:
16 is ``10000`` and 12 is ``01100``, so bits 2, 3 and 4 change and bits 0
and 1 stay 0. The patch is wired on spare cells that release 1.1 placed and
is routed with metal and via masks only.

Start
-----

The start is the routed DEF of ``route_9``, committed compressed in
``eco/release_1_1`` with the floorplan, the spare placement, the chain files
and the 1.1 netlist. Its SHA-256, ``8dadfcf8…c6f36d``, equals that of the
working build of ``route_9`` and of the clean release 1.1 build. The patch
stage reads it into a database and writes it back, and the DEF written back
equals the start byte for byte (the stage's ``cmp`` step).

Changed registers
-----------------

``make eco_cones`` compares the fan-in cones of every register of the 1.1
synthesis and the resynthesized 12-credit RTL by simulation over the cut
at registers, ports and macros (4,096 random vectors, and every assignment
where a cone has 20 inputs or fewer)::

  eco_cones: same: 17897 proved by exhaustive simulation, 1429 by 4096 random vectors only, which is not a proof
    differs (exhaustive)   u_egress_stash.stash_credit[2] D: support 13: u_core_reset.second_stage u_egress_stash.credit_pulse ...
    differs (exhaustive)   u_egress_stash.stash_credit[3] D: support 13: ...
    differs (exhaustive)   u_egress_stash.stash_credit[4] D: support 13: ...
  eco_cones: 3 of 19329 registers differ (447 clock gates, 18870 flops, 12 macros): u_egress_stash.stash_credit[2..4]

Each differs on exactly half of its 8,192 assignments, the half with the
core reset asserted, as a changed reset value must. The synthesis
restructured 57 other cells without changing a function.

Edit list
---------

In the 1.1 routed netlist the next state of each bit is already a net:
``u_egress_stash._04422_`` (bit 4, reset to 1), ``_04417_`` (bit 3) and
``_04410_`` (bit 2), both reset to 0. The new next state is that net
gated by the core reset, with the reset polarity flipped:

===  ====================  ===========================  =====================================================
bit  1.1 next state        new next state               spares (cluster 30)
===  ====================  ===========================  =====================================================
4    ``rst`` or next       not ``rst`` and ``_04422_``  ``ao22_0``: A1 ``net5915``, A2 ``_04422_``
3    not ``rst`` and next  ``rst`` or ``_04417_``       ``ao22_1``: A1, A2 ``net5759``; B1, B2 ``_04417_``
2    not ``rst`` and next  ``rst`` or ``_04410_``       ``nor2_1`` (``net5759``, ``_04410_``), then ``inv_0``
===  ====================  ===========================  =====================================================

``net5759`` carries the core reset and ``net5915`` its complement, both
buffered from ``u_core_reset.second_stage``. Their drivers stand about
10 um (``rebuffer5759``) and 6 um (``rebuffer5915``) from the counter.
Cluster 30 is the cluster nearest the counter (its centre 10.7 um away),
and it holds all four cells. The three flops' ``D`` pins
move to the new nets. The AO22 ``B`` inputs of ``ao22_0`` stay tied low.
``eco/credits_12.tsv`` lists the 16 pin moves. The 1.1 next-state nets keep
their drivers and now feed the spares.

The cone comparison applies the list to the start's routed netlist and
compares it with the new synthesis, then compares the start without the
list, which must fail::

  eco_cones: 0 of 19329 registers differ (447 clock gates, 18870 flops, 12 macros)
  eco_cones: PASS the routed netlist matches the synthesized netlist on every common register
  eco_cones: the unpatched netlist fails, as it must

Sign-off's ``equiv`` then proves the patched layout's netlist equal to the
new synthesis, register by register, and ``rtl`` proves it equal to the new
RTL (sign-off run ``signoff_11``).

Patch stage
-----------

``flow/scripts/metal_eco.tcl`` moves the listed pins, destroys the wires of
the nets whose pins changed, and routes them incrementally. It adds,
removes, moves and resizes no cell, fill included. The final report and the
GDS merge follow as in the flow, and the GDS is written again without time
stamps. The stage took under a minute at 8 threads, and the working build
and two clean checkouts gave the same routed DEF, GDS and SPEF (SHA-256 ``944e270c…`` for the DEF,
``8a9eed82…`` for the GDS).

The router's first pass left 2 violations on M2 and its second none. The
antenna check found none. ``make eco_changes`` compares the patched DEF with
the start::

  cells: 0 added, 0 removed, 0 resized, 0 moved or changed
  die, rows and tracks: unchanged
  pins: unchanged
  supply wiring: unchanged
  nets: 4 new, 0 removed, 6 with changed pins, 0 others rerouted, 58702 unchanged
  edit list: the 10 nets with new or changed pins are exactly the edit list's

The router touched no net beyond the ten of the edit list.

==================================  ===========  ==========
net                                 before (um)  after (um)
==================================  ===========  ==========
``eco_stash_credit_next_2``         new          11.2
``eco_stash_credit_next_2_n``       new          2.7
``eco_stash_credit_next_3``         new          15.4
``eco_stash_credit_next_4``         new          13.1
``net5759`` (reset)                 57.3         65.4
``net5915`` (reset, inverted)       42.1         52.2
``spare_30_tie_low``                11.2         8.6
``u_egress_stash._04410_``          1.7          14.3
``u_egress_stash._04417_``          0.5          15.6
``u_egress_stash._04422_``          0.2          12.6
==================================  ===========  ==========

The lengths are summed from the DEF's wire segments.

Timing of the patched paths
---------------------------

``make eco_paths`` times the three rewired ``D`` pins on the start and on the
patch, each extracted by the flow's rules, in ``func`` mode with one corner
loaded:

===================  ==============  ==============  =============  =============
``D`` pin of         setup SS start  setup SS patch  hold FF start  hold FF patch
===================  ==============  ==============  =============  =============
``stash_credit[4]``  +365.5          +281.7          +59.2          +94.0
``stash_credit[3]``  +308.4          +214.9          +63.3          +88.9
``stash_credit[2]``  +307.8          +235.2          +60.0          +83.9
===================  ==============  ==============  =============  =============

The spare stage and its wires cost 73 to 94 ps of setup, with more than
200 ps left, and add 24 to 35 ps of hold. The block's worst slack in the same
runs did not move (setup +12.4 ps at SS on a clock-gate enable in this
timer, hold +12.3 ps at FF). Sign-off's figures are in the release record.

The reset net ``net5759`` also reaches the gating of the accelerator
handshake outputs. Its new route made the clock-to-output arcs of
``s_axi_wready``, ``s_axi_awready`` and ``s_axi_bvalid`` in the hand-off
models up to 9.6 ps slower at SS.

Masks
-----

``make masks`` merges the start's DEF to GDS the same way and compares the
two GDS files layer by layer::

  gds_layers: 12 layers changed (M2 V1 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7), no front-end layer changed

M1 holds three more shapes in the patch, all inside existing M1 pin shapes,
so the M1 mask is the same (XOR area 0). M8, M9, V7 and V8 are unchanged,
and so are every layer below M1 (wells, fins, gate, gate cut, active,
selects, LIG, LISD, V0, SDT and the threshold layers) and the markers.

Not checked
-----------

The cone comparison's 1,429 wide cones rest on random vectors. It is a
search for the changed registers, and sign-off's equivalence check is the
proof. The timing of the patched paths above is the router's timer on the
flow's own extraction, not sign-off's.
