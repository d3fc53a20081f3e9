Release 1.5
===========

Release 1.5 adds the derivative ``cowlitz_asr_rf64`` for an SoC that
offers only the two-port register file ``fakeregfile_64x64``, and keeps the
base ``cowlitz_asr`` exactly as release 1.4.1 left it. The derivative is
the base's design with each 128-entry macro replaced by two 64-entry banks
(20 for the staging buffer, 4 for the tile table), laid out on its own
outline and signed off as its own design. The testbench is locked again,
byte-equal to release 1.4.1's, and is not changed; it found no limitation
of its own in the derivative. The derivative's limits are the base's with
a cell ceiling of 88,000.

Release commit and runs
-----------------------

Release 1.5 is commit ``5c64c77``, tagged ``release-1.5`` (a local tag).
Commits after it change only the documents and run records. In clean
checkouts beside the locked limits:

* ``make signoff RELEASE=1`` on ``5c64c77`` built both designs from the RTL
  and signed both off with the release bars, every step passing, in
  4,314 s:

  - the base: sign-off run ``signoff_24``, SIGNOFF PASS with 32 checks
    passed (antenna and levels not applicable), frozen 28 of 28 against the
    committed release 1.4 layout, goals 13 of 13, faults 6 of 6, record 19
    of 19; routed DEF ``8a4f6acc…``, GDS ``ee3e88b6…`` and SPEF
    ``5022dabd…``, release 1.4.1's; 104 of its 105 figures equal
    ``signoff_22``'s, the RTL simulation's run time aside;
  - the derivative: sign-off run ``rf64_signoff_3``, SIGNOFF PASS with 32
    checks passed (antenna and levels not applicable), frozen 2 of 2
    (ports and pin order against release 1.4), goals 14 of 14 with the
    outline and power, faults 4 of 4, record 19 of 19; DEF, GDS and SPEF
    equal to the working build's (below, The layout); 104 of its 105 figures
    equal ``rf64_signoff_2``'s, the RTL simulation's run time aside.

  Each run's lock check::

      PASS  lock         3 of 3 items passed, 1 s

  (files: 0 of 12 locked files are missing or changed; pending: 0 pending
  rows are not on the locked list; limits: 0 locked limits files of this
  name are not included).
* ``.ci/run`` with an empty ``HOME`` (``make ci``) on ``3d66c73``, whose
  code equals the release commit's: the base's 14 steps and the
  derivative's 6 passed, in 1,661 s. The base's chain: function 144 s,
  ``bench_1ns`` 138, ``bench_compare`` 149, ``bench_periods`` 19, edge
  127, place 72, equiv 27, early 489, layout 11, layout tests 34, Vt 1,
  eco 311, model 130, faults 7. The derivative's, beside it: function 151
  s (lock, design, bench, mutants, coverage), wrapper 1, place 68, equiv 24,
  early 499, layout 12.
* ``.ci/run`` with an empty ``HOME`` on ``4ec51a6``, which records these
  runs: 14 of 14 and 6 of 6 again, in 1,659 s.

The working runs on this tree: ``make DESIGN=rf64 signoff RECORD=1`` gave
sign-off run ``rf64_signoff_2``, SIGNOFF PASS with 31 checks passed and
antenna, levels and record not applicable, and every project check of
``make signoff`` passed; its figures are in ``runs/signoff.csv``. Its lock
check::

    PASS  lock         3 of 3 items passed, 1 s

(files: 0 of 12 locked files are missing or changed; pending: 0 pending
rows are not on the locked list; limits: 0 locked limits files of this
name are not included). The base's flow, rebuilt twice on this tree after
the scripts that it shares with the derivative changed, gave DEF
``8a4f6acc…`` and GDS ``ee3e88b6…``, release 1.4.1's.

Plan and review
---------------

The plan is the specification's section Derivative with 64-entry register
files. Its review (design review, rows D-1 to D-5) and the run or test that
covers each row:

====  ================================================  ===============================================
row   finding, and the fix                              run or test, and its figure
====  ================================================  ===============================================
D-1   bank select in the one-cycle tile-table loop;     loop at global route of each floorplan: +69.9,
      a forward mux and add for each bank, the select   +75.4 and +55.3 ps (``columns``, ``west``,
      after the adders                                  ``row``); +58.1 ps on the sign-off parasitics
D-2   24 banks in the base's core start at 54%; the     ``tests/check_layout.py``: 46.1% at the start
      derivative's own outline at 46%                   of placement; global route 0 gcells in the
                                                        south band (14 in all)
D-3   the gates' test enable would edit the base's      base rebuilt: DEF, GDS and SPEF of release
      files; a patch on copies, applied by make         1.4.1 by SHA-256; the derivative signed off on
                                                        the patched copy
D-4   staging read enables reach gates on the early     gate-enable class at global route +34.8, +38.3,
      branch combinationally; timed as a class          +38.8 ps; +88.6 ps on the sign-off parasitics;
                                                        the grant stays unregistered
D-5   bank 0 takes about two thirds of the staging      per-bank power at the workload: bank 0 0.86 mW,
      accesses; the drop judged with real activity      bank 1 0.50 mW of each staging memory; drop
                                                        0.60% VDD, 0.42% VSS
====  ================================================  ===============================================

RTL
---

``rf64/rtl.patch`` changes three of the base's files and adds one, in
copies under ``build/rf64/rtl`` (``make DESIGN=rf64 rf64_rtl``):
``asr_sram_2p`` holds two ``asr_sram_bank`` banks (bank = address bit 0),
registers the read bank on the read edge and selects the read data through
an AND-OR gate; ``asr_sram_bank`` holds one macro and the clock gates of
its ``wclk`` and ``rclk``; the staging buffer's ten instances take
``scan_en`` as the gates' test enable; the tile table has a forward mux and
add for each bank and the bank select after the adders. ``make
wrapper_test`` checks the wrapper alone against three planted faults (a
gate always enabled, the select taken from the unregistered address, the
bank bit inverted on the write port), each of which fails. The whole locked
bench passes on the derivative in Verilator and in the team's simulator;
sign-off's mutants give 29 of 30 and 20 of 20 with coverage at 100%, and
the survivor, mutant 28, is killed by ``make DESIGN=rf64 edge_check``.

Cell count and outline
----------------------

The first synthesis gave 44,632 cells (18,880 flops) and 24 banks: 9,629.9
um2 of cells with flops counted as scan flops, 180.4 um2 of taps and
5,617.9 um2 of banks. At 46% the core is 258.768 x 129.600 um and the die
267.520 x 133.760 um (35,783 um2), with 10 bumps inside it. The outline is
frozen in ``rf64/floorplan.tcl`` and held as goals in
``signoff/cowlitz_asr_rf64.toml``.

Floorplans and the choice
-------------------------

Three arrangements were placed and globally routed at 832 ps
(``runs/rf64_floorplans.rst``, with pictures): the plan's columns (141
congested gcells, 860,959 um of wire, worst -39.3 ps), the tile table in the
north-west (199, 887,611 um, +8.3 ps) and one row of bank pairs with the
tile table under its east end (32, 839,493 um, -5.1 ps). The row was taken.
The first routed build showed ICGx1 bank gates too weak for a macro clock
pin (150 ps), so the macro branch sizes them to ICGx5; the spare clusters
were then placed by the north row alone, which took them from 40 to 60 and
every logic cell within 25 um of one.

Figures
-------

The derivative from ``rf64_signoff_2`` beside the base's release 1.4.1
figures from ``signoff_22`` (the base is unchanged in 1.5):

==========================================  ==========================  ===========================
figure                                      derivative, rf64_signoff_2  base, signoff_22
==========================================  ==========================  ===========================
setup ``func`` SS / TT / FF                 +16.5 / +94.3 / +131.4 ps   +24.1 ps at SS
setup ``shift`` SS                          +124.8 ps                   +167.5 ps
hold ``func`` SS / TT / FF                  +35.2 / +22.0 / +12.0 ps    +37.0 / +20.2 / +12.7 ps
tile-table loop, SS                         +58.1 ps                    (base +47.1 ps in release 1.4)
staging read to the egress FIFO, SS         +156.5 ps                   -
gate enables, SS                            +88.6 ps                    -
port-register skew SS / TT / FF             18.8 / 15.3 / 17.0 ps       13.5 / 9.6 / 9.6 ps
clock-pin slew, TT                          37.0 ps                     34.7 ps
bench clock, throughput, latency            0.832 ns, 76.92 GB/s, 5     the same
power at the workload                       25.943 mW                   88.071 mW
drop VDD / VSS at the workload              0.60% / 0.42%               2.27% / 2.14%
drop VDD / VSS at 1.25 times                0.74% / 0.52% (32.4 mW)     2.83% / 2.67% (110.1 mW)
cells placed, cell area                     63,648, 11,485.2 um2        59,762, 11,054.0 um2
synthesized cells (sign-off's count)        44,270                      43,118
lockup latches, SLVT share                  438, 7.4%                   439, 7.8%
spare clusters, farthest cell               60, 16.5 um                 55, 18.1 um
global route congested gcells               14                          3
routed wire                                 702,916 um                  633,628 um
mutants, control mutants, coverage          29/30, 20/20, 100%          the same
gate-level runs                             24 of 24                    24 of 24
==========================================  ==========================  ===========================

Power by group (``flow/scripts/power_accounting.py``): banks 16.251 mW
(internal 13.115, leakage 3.094), clock tree 3.519 mW in 2,129 buffers,
hold buffers 0.277 mW, other logic 5.886 mW, lockups 0.010 mW. By bank:
each staging memory's bank 0 draws 0.857 to 0.860 mW and bank 1 0.495 to
0.496 mW; the tile table's banks 0.662 mW (bank 0) and 0.688 mW (bank 1)
in each table. The 48 bank gates draw 0.1 mW.

The project's drop analysis (``make DESIGN=rf64 ir_drop``) on the first
signed-off layout read 4.12 mV on VDD and 2.91 mV on VSS against sign-off's
4.14 and 2.91 mV, so it stands for sign-off in judging the grid, which kept
the base's pattern.

The layout
----------

=============================  ====================================================================
file                           SHA-256
=============================  ====================================================================
derivative DEF                 ``4d2e3769b7d5da982fc67832a7be61b90c1f4f783c868bc5e52d9af0a23949fd``
derivative GDS                 ``348826388ccd059edf20377455d53b064301134f163c12be694f68ee9ff3dd11``
derivative SPEF (SS)           ``8b95579d70422f3c049ec2293d784a3f1f5482ddf3876d71628a63e41423bd19``
base DEF                       ``8a4f6acc418645bdf855c98ec94a700b8df0ae59689c94cd96e17b416f7124a2``
base GDS                       ``ee3e88b6de21b40ee937b4007b16448e6f3e8a8aff9d6b15b9154570b81c7514``
base SPEF (SS)                 ``5022dabdf0428afc7669dc650ffc8739cc48711fe27fd220c7510a516842bc77``
=============================  ====================================================================

The derivative's routed layout is committed in ``eco/rf64_release_1_5``
(``make DESIGN=rf64 rf64_start`` unpacks it, checks the digests and runs the
layout and spare checks), and its views in ``views/rf64``.

Open
----

The derivative's ``func`` setup at SS is +16.5 ps, under the +25 ps kept,
on the base's path (``m_axi_wready`` into the W data gate). A trial build
(``rf64_gate_sizes``) let the tree's gate pass move that gate below its
buffer with sizes up to ICGx8DC: the larger gate met the slew limit but
lost 10 ps on the enable, the move was undone and the DEF came out equal.
Its cause and what was tried are in the README, What is open, with the
derivative's other items (14 congested gcells at global route, the power
figure against the plan, the wrapper test's gate model).
