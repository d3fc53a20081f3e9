Release 1.6
===========

Release 1.6 restores three margins that release 1.5.1 kept only in part,
on new layouts of both designs: setup at SS in ``func`` of at least
+25 ps, the ``clk`` port registers within 30 ps on the tree step's own
result, and no congested gcells at global route (design review, M-1 to
M-3). The RTL, the constraints' budgets, the outlines, the ports and the
pin order are unchanged. The README is back to a short form (M-4).

Release commit and runs
-----------------------

Release 1.6 is commit ``fe265af``, tagged ``release-1.6`` (a local
tag). Commits after it change only the documents and run records. In clean
checkouts beside the locked files:

* ``make signoff RELEASE=1`` on ``fe265af`` built both designs from the RTL
  and signed both off with the release bars, every step passing, in
  4,311 s:

  - the base: sign-off run ``signoff_28``, SIGNOFF PASS with 32 checks
    passed (antenna and levels not applicable), frozen 4 of 4 against the
    committed release 1.4 layout, goals 13 of 13, faults 6 of 6, record 21
    of 21; DEF, GDS and hand-off SPEF equal to the working build's (below,
    Layouts);
  - the derivative: sign-off run ``rf64_signoff_8``, SIGNOFF PASS with 32
    checks passed (antenna and levels not applicable), frozen 2 of 2
    (ports and pin order against release 1.4), goals 14 of 14 with the outline
    and the power goal of 115.54 mW, faults 4 of 4, record 21 of 21;
    DEF, GDS and hand-off SPEF equal to the working build's.

  Each run's lock check::

      PASS  lock         3 of 3 items passed

  (files: 0 of 12 locked files are missing or changed; pending: 0 pending
  rows are not on the locked list; limits: 0 locked limits files of this
  name are not included).
* ``.ci/run`` with an empty ``HOME`` (``make ci``) on ``d4ffd81``, which
  differs from ``fe265af`` only in the derivative's layout start files,
  which no step of ``make ci`` reads: the base's 14 steps and the
  derivative's 6 passed, in 1,526 s. The base's chain: function 157 s,
  ``bench_1ns`` 124, ``bench_compare`` 137, ``bench_periods`` 25, edge 121,
  place 56, equiv 19, early 429, layout 10, layout tests 31, Vt 0, eco 292,
  model 115, faults 8. The derivative's, beside it: function 160 s,
  wrapper 2, place 55, equiv 20, early 443, layout 12.
* ``.ci/run`` with an empty ``HOME`` on ``fe591e9``, which records the
  release runs: 14 of 14 and 6 of 6 again, in 1,661 s.

The locked files: the bench file ``tb/cowlitz_asr_tb.sv`` is locked again
as released in 1.5.1, so all nine bench files and ``tb/files.f`` are locked
and byte-equal; both designs' limits are unchanged. The locked pending list
holds one row, ``*``; the project's list is empty.

The working runs on this tree, ``make signoff_design RECORD=1`` for each
design, gave sign-off runs ``signoff_27`` (base) and ``rf64_signoff_7``
(derivative), each SIGNOFF PASS with 31 checks passed (antenna, levels and
record not applicable), and every project check passed on both. Their
figures are in ``runs/signoff.csv``. Two earlier runs on the first layouts
of this release, ``so_pre_v6_base`` and ``so_pre_v6_rf64``, failed only
the DRC check, with 4,237 and 4,590 V6 spacing faults in the new M7
straps' via arrays (below, M-3). A run on the derivative's next layout,
``so_rf64_skew44``, failed only the clocks check: the first flop of chain 1
stood 44.1 ps after the mean clock arrival, against sign-off's 41.6 ps for
registers on port paths, which led to the ECO's port-path step (M-2).

M-1, setup at SS
----------------

Before. Release 1.5.1's worst ``func`` paths at SS, from its sign-off
reports:

.. list-table::
   :header-rows: 1
   :widths: 16 30 10 44

   * - design, run
     - path
     - slack
     - clocks
   * - derivative, ``rf64_signoff_5``
     - ``m_axi_wready`` into ``u_egress_memory.u_data_gate.u_icg``, enable
     - +18.2 ps
     - the gate's clock pin at 273.5 ps (late), 237.7 ps as captured; its
       registers at 385 to 396 ps (late); input reference 390.8 ps
   * - base, ``signoff_25``
     - ``m_axi_bvalid`` into ``u_egress_memory.ack_valid``
     - +24.7 ps
     - ``ack_valid`` captured at 316.6 ps, input reference 365.8 ps; two
       hold buffers on the path, 100 ps at SS

Causes. The derivative's W data gate drove a branch buffer, which drove
twelve leaves of about 50 registers each, so its clock pin sat a gate and
two buffers above the registers (273.5 against 385 to 396 ps) and an
enable from a port had that much less time. Moving the gate below one
buffer (release 1.4) and sizing it had already been taken as far as they
go. The base missed by 0.3 ps at a port input whose capture register was
early and whose path carried hold buffers, and the timing ECO had passed
it: the ECO read the router's own extraction, which put 3.90 fF on a clock
leaf that the sign-off's extractor reads as 3.25 fF, and it read the
constraints before the routed parasitics, so the port budgets kept the
reference pin chosen at the tree step. On release 1.5.1's base layout the
ECO saw the worst input at +30.2 ps; the sign-off's parasitics with the
constraints read after them give +24.7 ps, as sign-off did.

Fixes.

* After the tree, a clock gate whose enable comes from a port and has under
  30 ps is cloned below its branch buffer: the buffer moves onto the gate's
  clock net and each of its loads gets a copy of the gate, or, where the
  gate drove several branch buffers, each buffer drives a copy of the gate
  below it. A leaf of at most eight registers takes its copy below it. The
  stage count to every register stays the same. The copies take the
  smallest size that keeps their loads within 30 ps of slew, their enable
  pins get a buffer of their own, and a leaf alone below a copy is delayed
  above it by the port-register pass, so the copy gains that delay too
  (``flow/scripts/post_cts.tcl``, ``flow/scripts/port_balance.tcl``).
* The timing ECO extracts the routed layout from its DEF with the
  sign-off's extractor and the kit's cut resistances, reads the
  constraints after those parasitics, leaves ``scan_en`` and ``test_mode``
  out of setup repair (correction: the reason given here at release 1.6,
  that sign-off times them in ``shift``, was false; both sign-off modes of
  release 1.6 held them by case analysis and timed no path from them;
  release 1.7 times ``scan_en`` in ``shift``), repairs
  setup under +27 ps to +32 ps and hold only at the ends under +12 ps,
  gives hold buffers on paths under the setup target a faster threshold
  voltage where their end keeps its hold, delays the clock pin of a clock
  gate or a non-port register whose end still misses the target with hold
  and output setup to spare, and runs a second round from the routed and
  extracted result where ends still miss (``flow/scripts/eco.tcl``,
  ``flow/scripts/extract_def.tcl``).

After. The worst ``func`` paths at SS of the release layouts, from their
sign-off reports:

.. list-table::
   :header-rows: 1
   :widths: 25 60 15

   * - design, run
     - path
     - slack
   * - base, ``signoff_27``
     - ``s_axi_wvalid`` into ``u_ingress.w_count[1]``
     - +31.6 ps
   * - derivative, ``rf64_signoff_7``
     - ``m_axi_awready`` into ``u_egress_memory.read_pointer[0]``
     - +29.3 ps

The W data gate of each design is now twelve gates, and its registers'
enable path is no longer the worst. On the sign-off parasitics at SS
(late arrivals, ``arrival_max_rise``):

=============================  ============================  ==========================  ==============
gate group, design             gates' clock pins             their 578 registers         enable slack
=============================  ============================  ==========================  ==============
W data, derivative 1.5.1       273.5 ps (one gate)           385 to 396 ps               +18.2 ps
W data, derivative 1.6         322.4 to 346.9 ps (12)        355.6 to 401.9 ps           +31.1 to +39.7
W data, base 1.6               325.6 to 349.4 ps (12)        379.1 to 385.9 ps           +42.5 to +62.9
system cache, derivative 1.6   322.8 to 329.3 ps (12)        380.1 to 393.9 ps (619)     +41.6 to +52.7
system cache, base 1.6         316.0 to 318.1 ps (4)         375.9 to 400.5 ps (620)     +45.7 to +48.0
=============================  ============================  ==========================  ==============

The tree step made 20 copies of gates in the base and 49 in the
derivative, each of gates whose enable comes from a port. On the routed
layouts the timing ECO then delayed 12 clock pins of the derivative's W
data and system-cache gates (none in the base), gave 17 (derivative) and 7
(base) hold buffers a faster threshold voltage, up-sized 4 clock buffers
above two late chain heads of the derivative, and ran a second round on
the derivative, which took its read pointers from +23.0 ps to above the
target; both ECOs end over +30 ps in their own view. Each layout's
``eco.txt`` holds the counts.

Attempts that failed, on the derivative's first release 1.6 layouts (the
ECO's own figures; the ECO saw ``scan_en``'s flow budget until the last
row but one):

==========================================  ===========================================================
attempt                                     result
==========================================  ===========================================================
copies below the branch buffer, every       clock pins 274.8 to 308.9 ps at the tree step, but the
load, gate's size                           enable net's slew rose to 50 ps and the gates' setup time
                                            from 39 to 53 ps; the system-cache gate's worst copy at
                                            +15.8 ps, ECO +13.7 to +16.1 ps
copies on the leaves' outputs, driving      clock pins +62 ps, but the large DC gates that such a
the registers, up to ``ICGx8DC``            leaf needs take 84.8 ps of setup; +10.6 ps
the first attempt, with leaves delayed      +20.9 ps on a copy above a leaf of one register, which the
above the copies                            port pass does not delay
every gate under 30 ps cloned, whatever     220 copies in the derivative and 113 in the base; ECO
drives its enable                           input -12.7 ps with 7 ends under 0, the base stopped in
                                            the south band
hold repair to +17 ps in the ECO            1,387 hold buffers for one end under +12 ps, setup from
                                            +22.1 to +8.2 ps; to +12 ps, 500 buffers and +22.1 ps
one ECO round                               the read pointers of the memory egress at +23.0 ps after
                                            a round that saw them at the target
==========================================  ===========================================================

M-2, port-register skew
-----------------------

Cause. The tree step balances the ``clk`` port registers, those within
three cells of logic of a port, and then repairs setup and hold. That
repair restructured the logic between ``s_axi_bready`` and the ingress
B counters, which made four more registers port registers
(``u_ingress.b_count[0]`` to ``[2]`` and ``b_read_pointer[1]``): the port
set of the placed netlist held 3,378 registers and that of the tree
step's result 3,382, the difference being exactly these four. Their leaf,
``clkbuf_leaf_108_clk_trunk_08685``, sat 22.7 ps before the mean of all
``clk`` registers on the tree step's own estimate and 25.7 ps before it
on the routed parasitics, so the estimate was right and the leaf had
never been balanced. The routed spread was 38.5 ps at SS, and the ECO
delayed the leaf.

Fix. The tree step takes the port registers again after its repair and
runs its balance on the new set, with a hold repair after it where it
changed anything. Every buffer that the balance or the ECO's early-leaf
step adds, and its net, now takes a name of its own (``port_delay_N``,
``eco_port_delay_N``). The ECO's step stays as a guard.

After. The tree step's log names the registers that join after its
repair; on the base's release layout it named the same four ingress registers and
balanced them, and on the derivative's it named one of them,
``b_read_pointer[1]``. On the routed
layout before the ECO (``make tree_skew``, one corner a session, the
router's extraction):

=================  =================  =================  ==========================
design             SS                 TT                 FF
=================  =================  =================  ==========================
base               24.0 ps            17.8 ps            15.1 ps
derivative         16.7 ps            12.3 ps            12.4 ps
=================  =================  =================  ==========================

The ECO's early-leaf step found no leaf to delay on either design (its
log: ``port registers: ... 0 leaves more than 30 ps early``).
On the hand-off layouts after the ECO, the project's check gives 24.0,
17.8 and 15.1 ps (base) and 27.6, 22.8 and 20.5 ps (derivative) at SS, TT
and FF; the derivative's spread rose with the ECO's delayed gates. Sign-off
measures every register on a path to or from a port against the mean,
within 41.6 ps: 16.8 ps (base) and 33.3 ps (derivative).

M-3, global route
-----------------

The causes, the fixes and every trial are in ``runs/global_route_1_6.rst``.
In short, M5 to M8 via stacks in the core's strap columns took about a
third of M6 there, and are replaced by M7 straps; port buffers stood in a
row on the port bands' top edge, and are placed inside the bands; and the
south band's derate covered the whole gcell row above its edge, and now
ends at 3.9 um. The congested gcells at global route:

=================  =============  ==================================================
design             release 1.5.1  release 1.6
=================  =============  ==================================================
base               10             2, M2 gcells at capacity, none over (0 in one run of this release)
derivative         35             2, M2 edges one track over (0 in one run of this release)
=================  =============  ==================================================

The grid change first failed sign-off's DRC, since the M6 to M7 vias of
the new straps took the default cut pitch (4,237 V6 spacing faults on the
base); they now take 78 nm, as the stacks to M8 do.

Figures kept
------------

Release 1.5.1 from ``signoff_25`` and ``rf64_signoff_5``, release 1.6 from
``signoff_27`` and ``rf64_signoff_7``:

=========================================  ===================  ===================  ===================  ===================
figure                                     base 1.5.1           base 1.6             derivative 1.5.1     derivative 1.6
=========================================  ===================  ===================  ===================  ===================
setup at SS, ``func``                      +24.7 ps             +31.6 ps             +18.2 ps             +29.3 ps
setup at SS, ``shift``                     +144.6 ps            +136.8 ps            +137.4 ps            +151.7 ps
hold SS / TT / FF, ``func``                +35.8 / 21.9 / 13.9  +36.9 / 20.5 / 12.1  +35.2 / 22.2 / 13.7  +35.6 / 21.4 / 12.5
hold SS / TT / FF, ``shift``               +35.8 / 23.2 / 13.9  +36.9 / 23.4 / 13.8  +35.2 / 22.2 / 13.7  +36.9 / 23.4 / 12.5
tile-table loop at SS                      -                    -                    +75.8 ps             +50.7 ps
port-register skew SS / TT / FF            23.9 / 19.6 / 18.0   24.0 / 17.8 / 15.1   20.8 / 14.3 / 13.5   27.6 / 22.8 / 20.5
clock-pin slew at TT                       26.5 ps              33.3 ps              33.9 ps              32.6 ps
window power                               110.684 mW           110.043 mW           114.880 mW           115.226 mW
drop VDD / VSS                             1.87 / 1.88%         1.91 / 1.80%         2.21 / 1.60%         2.15 / 1.59%
drop at 1.25 times                         2.33 / 2.34%         2.39 / 2.25%         2.74 / 1.99%         2.68 / 1.98%
congested gcells at global route           10                   2                    35                   2
SLVT share                                 2.6%                 2.4%                 9.3%                 7.3%
lockup latches                             443                  440                  442                  441
chains within their mean                   0.93%                0.93%                0.90%                0.98%
spares, farthest logic cell                18.7 um              18.1 um              16.5 um              16.5 um
memories written and read a cycle          1.000                1.000                1.000                1.000
gate-level runs                            24 of 24             24 of 24             24 of 24             24 of 24
mutants (sign-off)                         29 of 30             29 of 30             29 of 30             29 of 30
=========================================  ===================  ===================  ===================  ===================

Power in mW at TT in the window: base macros 81.624, clock 6.494,
sequential 11.250, combinational 10.674, leakage 1.596; derivative banks
81.417, clock 7.149, sequential 11.231, combinational 15.429, leakage
3.211. The derivative draws 1.047 times the base, under its goal of
115.54 mW (1.05 times ``signoff_27``). Both are within 1% of release
1.5.1 (the base 0.6% under, the derivative 0.3% over). The worst drop
points are the clock buffer of the base's ``u_data_sram_6`` (VDD, 3.75 of
13.40 mV below M8) and the derivative's bank 0 of ``u_data_sram_0`` at the
row's west end (VDD, 1.83 of 15.03 mV below M8), from ``make ir_drop`` and
``make ir_map`` on the sign-off runs' power; the maps are in
``doc/ir_map.png`` and ``doc/ir_map_rf64.png``. Equivalence is proved and
coverage is 100% of lines and branches in both, the wrapper test's four
faults fail in CI, the views are rebuilt with every model within 10 ps
(LEF unchanged in both), and the frozen outline, ports, pins and pin order
hold (base 4 of 4 against release 1.4, derivative 2 of 2).

Layouts
-------

New layouts on every mask: ``route_22`` (base) and ``rf64_route_5``
(derivative), with the derivative's layout start in
``eco/rf64_release_1_6``. SHA-256 of the working builds:

===========================  ==================================================================
file                         SHA-256
===========================  ==================================================================
base DEF                     ``b74b508fa59fa5ed10718b9075905419375d476d8049441ebaad5cdd7d302a52``
base GDS                     ``303ed0f6737029158b1f88319adb0187cc37682762da8673b039b915d6802b9e``
derivative DEF               ``087da6ba87823656b01e3415c1eee689474d032137e73976d3c6312dd08c0c63``
derivative GDS               ``05b725b2ead293a6230b993b1be3fdcce6e0b32ff2b0ccf6c708ab21c0950f69``
===========================  ==================================================================

The release runs' builds gave the same DEF, GDS and hand-off SPEF
(``cowlitz_asr_ss.spef``: base ``f728d5f8...``, derivative
``7e8ab2e1...``) as the working builds.

Not done or not checked
-----------------------

* Global route leaves 2 congested gcells in each design (above and
  ``runs/global_route_1_6.rst``).
* The +25 ps rests on the timing ECO's repairs on the routed layouts as
  well as on the tree step: the derivative's ECO delays 12 gate clock pins
  and runs two rounds.
* Hold at FF is +12.1 ps (base) and +12.5 ps (derivative), thinner than
  release 1.5.1's; the ECO repairs hold to +12 ps.
* The derivative's port registers spread 27.6 ps at SS after the ECO (20.8
  in release 1.5.1), within the 30 ps of the port budgets.
* The tree step's port registers are still the project's set of registers
  within three cells of a port; sign-off's set of registers on port paths
  is wider (3,287 against 3,262), and only the ECO's step brings the rest
  within its bound.
* The whole-run power of the new layouts was not measured, since the
  locked window applies to every run.
* The gate copies were not run through a separate timing trial in
  ``shift`` mode beyond sign-off's, and DRC ran on 65 of 325 (base) and 76
  of 378 (derivative) windows.
