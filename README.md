# Cowlitz-ASR

Cowlitz-ASR is the accelerator output stash router of an AI inference SoC: a
flat ASAP7 block, `cowlitz_asr`, that takes 512-bit AXI4 write bursts from one
accelerator cluster and steers each burst, by a table of 20 address-range
descriptors, to a cache stash port, a system-cache write port or an AXI4 write
master to memory. Beats wait in a 128-beat staging buffer of ten
`fakeregfile_128x64` macros, two more macros count written and acknowledged
bytes for 128 tiles, and a tile's 64-bit completion message leaves only after
every burst accepted before it has been acknowledged. Since release 1.4
the core is signed off at 1.2 GHz at SS (0.63 V, 100 C), which also serves
the 1.0 GHz bin; descriptors are programmed over APB3 at 100 MHz.

![layout](doc/layout.png)

The routed layout `route_20` of releases 1.4 and 1.4.1 (245.9 x 123.0 um): the twelve
macros in mirrored pairs in a short row centred on the north edge, logic in
the corners beside it, the 2,655 interface pins along the south edge, and
55 clusters of spare cells spread over the standard-cell area, all unused.

**Status: signed off, release 1.4.1 at commit `9c7254e`** (tag
`release-1.4.1`), release 1.4's layout `route_20` with a corrected
testbench that runs at 832 ps, the period that timing signs off. The RTL,
the constraints and the layout are release 1.4's and no mask changes. In
a clean checkout of the release commit beside the locked limits, `.ci/run`
(`make ci`) passed 14 of 14 steps in 1,446 s, and `make signoff
RELEASE=1` built the layout from the RTL, built and checked the views, and
ran the sign-off command with its release bars: run `signoff_23` ends
SIGNOFF PASS with 32 checks passed, the lock check among them, and no
pending row; every goal is met (the bench's clock made at 0.832 ns,
76.92 GB/s in and out), the six project faults are caught, and every
project check passes. Its routed DEF, GDS and SPEF equal release 1.4's by
SHA-256, and sign-off's frozen section finds 0 changes in 28 items against
the committed 1.4 layout, every metal and via layer among them. Its
figures equal those of the working run `signoff_22` but the RTL
simulation's run time; `signoff_22` recorded them
in `runs/signoff.csv`. The release record is `runs/release_1_4_1.rst`; the
cause of the release 1.4 bench's failure at 833 ps is in
`runs/bench_period_833.rst`.

## Releases

| release | commit | what changed | masks | sign-off run |
|---|---|---|---|---|
| 1.0 | `50090e3` | first signed-off layout, `route_8` | all | `signoff_7`, SIGNOFF PASS |
| 1.1 | `06b215c` | 55 spare-cell clusters (layout `route_9`); hand-off views that carry the block's derate in every arc, ship no reset arcs, add TT, FF and `shift` models, are committed under `views/` and compared by sign-off with a rebuild; an edge check that fails on mutant 28 | all | `signoff_10`, SIGNOFF PASS |
| 1.2 | `353a70b` | stash credits from 16 to 12 as a metal-only patch on four spares of `route_9` (layout `credits_12`); LEF's M9 obstruction clear of the supply pins; GDS without time stamps | M2 to M7 and V1 to V6 | `signoff_12`, SIGNOFF PASS |
| 1.3 | `f7035d8` | chains ordered by clock-gate branch: 442 lockup latches for 1,932, a smaller clock tree, 0.36 mW and 411 um2 less (layout `route_12`, same RTL, outline and pins) | all | `signoff_17`, SIGNOFF PASS |
| 1.4 | `ab109b2` | 1.2 GHz speed grade: `clk` timed at 832 ps; the match register loads through an enable, the APB request rises in the setup phase, no full-adder cells; late-enable clock gates moved below a buffer, port registers held at the mean clock arrival and in their bands, the reset synchronizer by the stash pins, macro clock buffers on the straps, M6 cleared over the macro row (layout `route_20`) | all | `signoff_21`, SIGNOFF PASS |
| 1.4.1 | `9c7254e` | testbench corrected: clocks made at exactly the period given, resets placed by the edges the clocks make, a reset sweep as long as the transfers, an accelerator model without ordering races; runs at 832 ps, and in both simulators; the same layout `route_20` | none | `signoff_23`, SIGNOFF PASS |

How each release is built: check out its tag and run `make signoff
RELEASE=1`. At `release-1.0` and `release-1.1` that runs the full flow from
the RTL (`route_8`, `route_9`). At `release-1.2` it reads the committed 1.1
layout in `eco/release_1_1`, applies the edit list `eco/credits_12.tsv`,
and signs off the patched layout. Release 1.3 runs the full flow from the
1.2 RTL again; it also rebuilds the 1.2 layout from the same committed
start and edit list, since sign-off compares the new layout with it.
Release 1.4 runs the full flow from its own RTL at 832 ps, and unpacks the
committed 1.3 layout in [eco/release_1_3](eco/release_1_3/) for the frozen
comparison. The 1.4 layout is committed in
[eco/release_1_4](eco/release_1_4/) as the start of the next metal-only
patch; 1.3 stays buildable at its tag. Release 1.4.1 runs the same full
flow, which gives release 1.4's layout again, and compares it with the
committed 1.4 layout under the frozen section.

## Targets and results

Figures of release 1.4.1 from `signoff_22` on `route_20`, beside those of
release 1.4 from `signoff_19` on the same layout. Timing is at 832 ps in
both; the testbench runs at 832 ps in 1.4.1 and ran at 834 ps in 1.4
(specification, section Speed grade). Every figure not in the table is
equal in the two runs; release 1.3's figures are in the release 1.4
record.

| target | limit | 1.4.1 | 1.4 | state |
|---|---|---|---|---|
| core clock, setup at SS with 5% OCV, `func` | 1.2 GHz (833.3 ps), slack >= 0, kept at +25 ps | +24.1 ps at 832 ps (`m_axi_awready` into the W data gate) | the same | met; margin 0.9 ps under +25 |
| testbench clock | the period timed, at most 833.3 ps | 832 ps, made exactly and measured | 834 ps | met |
| setup at SS, `shift` | slack >= 0 | +167.5 ps | the same | met |
| hold at SS, TT and FF, `func` | slack >= +10 ps | +37.0 / +20.2 / +12.7 ps | the same | met |
| hold at SS, TT and FF, `shift` | slack >= +10 ps | +37.0 / +24.0 / +13.9 ps | the same | met |
| throughput in and out, full-rate workload | 76.8 GB/s (one beat a cycle at 1.2 GHz) | 76.92 GB/s in and out at 832 ps (one beat a cycle) | 76.74 GB/s at 834 ps | met |
| beat to idle target | 9 cycles | 5 cycles | 5 cycles | met |
| stash credits | 12 | 12 (bench, credit hold at the 13th beat) | 12 | met |
| port-register skew, `func`, SS/TT/FF | 30 ps | 13.5 / 9.6 / 9.6 ps | the same | met |
| clock-pin slew at TT | 60 ps | 34.7 ps | the same | met |
| power at the workload | - | 88.071 mW (8.508 mW less the macros), estimate | 87.874 mW (8.498) | - |
| static IR drop at the workload's power | 2.4% | 2.27% VDD, 2.14% VSS at 88.1 mW (estimate) | 2.26%, 2.13% at 87.9 mW | met |
| static IR drop at 1.25 x peak | 3% | 2.83% VDD, 2.67% VSS at 110.1 mW (`make ir_map`, estimate) | 2.82%, 2.67% at 109.8 mW | met |
| global route | no gcell edge over the derated capacity | 3 congested gcells, none over the macro row or in the south band | the same | open |
| lockup latches | at most 600 | 439 | the same | met |
| SLVT share | 28% of cells | 7.8% | the same | met |
| scan chains | 16, `clk` chains within 1% of their mean, traced and shifted | 15 of 1,245 to 1,258 flops (0.67%), 126 on `pclk`; traced and shifted | the same | met |
| frozen | 1.4.1: everything nameable and every metal and via layer against release 1.4; 1.4: ports, pins, pin order, outline against 1.3 | 0 changes in each of 28 items | 0 changes in each of 4 | met |
| spare cells | every logic cell within 25 um of a cluster, tied, unused | 1,210 in 55 clusters, farthest cell 18.1 um, 1.39% of cell area | the same | met |
| outline (frozen), signal layers | 245.92 x 122.96 um; M1 to M7 | as frozen; M2 to M7 | the same | met |
| DRC, LVS, routing | clean | 0 violations beyond the stock markers (the deck on 65 of 325 windows) | the same | met |
| equivalence | layout equal to the RTL | proved: 19,307 register next states, 2,016 outputs | the same | met |
| gate-level simulation | every bench run on both netlists | 24 of 24 at 832 ps | 24 of 24 at 834 ps | met |
| bench in two simulators | the same handshake cycles | 12 of 12 runs equal (`make bench_compare`) | other totals in 10 of 12 | met |
| mutants, coverage | 85%, 70%, 90% | 29 of 30, 20 of 20, 100% lines and branches | the same | met (see open items) |
| hand-off views | every model within 10 ps of the netlist; LEF pins as 1.3 | LEF unchanged; every model within 5.9 ps | the same | met |

Cost of the grade, release 1.4 against 1.3 (per-instance power at the
workload with the bench at 834 ps, `signoff_19`; at 832 ps, `signoff_22`,
the workload draws 88.071 mW: macros 79.563, clock 3.848, sequential
2.718, combinational 1.942 mW; `flow/scripts/power_accounting.py`):

| | 1.4 at 1.2 GHz | 1.3 at 1.0 GHz |
|---|---|---|
| power: total, macros, less macros | 87.874, 79.376, 8.498 mW | 73.316, 66.442, 6.875 mW |
| clock, sequential, combinational power | 3.839, 2.716, 1.943 mW | 3.118, 2.364, 1.393 mW |
| internal, switching, leakage power | 82.286, 3.931, 1.657 mW | 68.565, 3.166, 1.585 mW |
| cells, cell area | 59,762, 11,054.0 um2 | 56,058, 10,815.6 um2 |
| synthesized cells | 43,118 | 42,798 |
| clock-tree buffers: cells, area, power | 2,100, 322.1 um2, 3.159 mW | 2,134, 340.8 um2, 2.536 mW |
| hold buffers: cells, area | 3,454, 306.9 um2 | 3,456, 302.0 um2 |
| `clk` insertion at the registers, SS | 315.9 to 361.5 ps (45.6 ps) | 326.4 to 389.2 ps (62.8 ps) |
| routed wire | 633,628 um | 615,047 um |

At the 1.0 GHz bin the same layout draws 74.161 mW on the workload at
1.0 ns (macros 66.513, clock 3.263, sequential 2.504, combinational
1.881 mW; 7.649 mW less the macros), against release 1.3's 73.316 and
6.875 mW: the grade costs 0.77 mW outside the macros at 1.0 GHz, from its
faster and larger cells. The figure comes from a sign-off power run of
`route_20` with the bench and the constraints at 1.0 ns, in a scratch copy
of the configuration (not a release run).

The requirement's first estimate was about 50,000 cells. The first synthesis
gave 42,741 at NUM_DESCRIPTORS 20, the end of the accepted range nearest that
estimate, and the specification's planned size was corrected to about 43,000.

The kit's Liberty view of `fakeregfile_128x64` charges 1.345 pJ on each edge
of `rclk` and `wclk`, about 6.6 mW a macro at the 1.2 GHz workload, and
sign-off counts it: the twelve macros draw 79.4 of the workload's 87.9 mW. That is
more than the 2.5 mW a macro that the requirement assigns, so the drop was
judged at the larger figure. The view is typical only and its power was not
characterized, so every power and IR figure is an estimate. The drop map at
1.25 times is `doc/ir_map.png`.

The project's own checks in `make signoff` on `route_20` all pass: the
hand-off views and their check (run first, because sign-off compares the
committed views with them), layout targets (outline, utilization, macros,
pins, chains traced from `scan_in` to `scan_out` with their lockup latches,
chain balance, layers), the pin order, the spare cells, the chain targets
(latches and scan wire length), the SLVT share, the port-register skew at
SS, TT and FF on extracted parasitics, the scan shift simulation through
all 16 chains of the routed netlist, and the four-state reset simulation.
Sign-off compares the layout with the committed release 1.4 layout under
its frozen section (ports, netlist, clock tree, logic, placement, base
layers, pins, pin order, outline and every metal and via layer), judges
the period, the bench's clock period and the throughput as goals, and
plants six project faults (mutant 28, a second falling-edge tracker
register, a spare cluster taken out of the routed DEF, a spare input moved
onto a signal, a reset sweep of a fixed 60 steps and a `clk` low phase one
step long), each of which must fail its check.

## Hand-off views

`make views` builds the views from the routed layout, and the text views are
committed in [views/](views/). The integration notes, section Hand-off
views, describe each one in full, with the derate rule and the reset
constraint that the chip applies.

| view | file | holds | leaves out |
|---|---|---|---|
| LEF | `views/cowlitz_asr.lef` | outline, 2,774 signal pins as routed, `VDD` and `VSS` on the M9 straps where the bumps land, obstructions over the outline on M1 to M8, and on M9 a frame round the supply mesh that leaves the supply pins free | antenna figures |
| Liberty | `views/cowlitz_asr_func_ss.lib`, `_func_tt`, `_func_ff`, `_shift_ss`, `_shift_ff` | one timing model a mode and corner, with the block's derate in every arc | arcs on `rst_n`, `presetn`, `scan_en`, `test_mode` and the unread and constant pins; the mean clock arrival; power |
| netlist | `views/cowlitz_asr.v.gz` | the routed netlist with the scan chains and the spare cells | physical-only cells |
| SDC | `views/cowlitz_asr_func.sdc`, `views/cowlitz_asr_shift.sdc` | the constraints of each mode as the block was timed | nothing for the models: they serve the netlist |
| GDS | build only, written without time stamps, SHA-256 in the release record | the routed block with the standard cells | the macro's layout, which the kit does not provide |
| SPEF | build only, SHA-256 in the release record | parasitics at SS, TT and FF | a second extraction: the kit has one set of rules, so the three files are equal |

## What is open

No pending row stands: the testbench's pending list is empty and removed,
and the sign-off runs of release 1.4.1 need none. Release 1.4.1 changes
no mask, so the three layout items of release 1.4 below (setup margin,
global route overflow, hold margin) stand with their figures. These items
are open or known weak:

- **Setup margin.** `func` setup at SS is +24.1 ps, 0.9 ps under the +25 ps
  kept in every release. The path is `m_axi_awready` into the enable of the
  W data port register's clock gate, which is clocked about 170 ps before
  its 577 registers. Moving that gate below the buffer under it gained
  about 18 ps before repair, but no gate size drove the buffer's loads
  within 80 ps of slew, so the move was undone; loading the wide port
  registers through enables instead cost 48 ps (`trial_p2`).
- **Global route overflow.** Global route of `route_20` leaves 3 congested
  gcells (`route_12`: 68), none over the macro row and none in the south
  band; detailed routing ends with no violation. The write registers and
  tile-table pin cells in bands under their macro channels and the
  two-row via stacks of the grid took the count from 73 to 3
  (`runs/macro_row_overflow.rst`); the remaining gcells lie in the egress
  area and were not worked further.
- **Thin hold margin.** The minimum hold slack is +12.7 ps at FF.
- **The frozen start as a database.** Sign-off's frozen section reads the
  committed release 1.4 layout as a database written from its DEF by the
  open tools (`make signoff` writes it), because given the DEF itself,
  which is byte-equal to the rebuilt layout, sign-off stops with "frozen.start
  is the final layout itself". The comparison then passes 28 of 28 items
  with 0 changes; the rebuilt DEF, GDS and SPEF also equal release 1.4's
  SHA-256.
- **Bench races beyond the accelerator.** The accelerator model's ordering
  race is removed, and every run gives the same AW and W handshake cycles,
  totals and figures in Verilator and in the team's simulator
  (`make bench_compare`). The other models (memory, system cache, stash,
  completion, APB) and the tests' polling loops were not read for races of
  their own; the comparison covers them only at the runs' seeds.
- **A missed clock event in Verilator.** While the bench was being
  corrected, a process of it waiting on any change of `clk` missed one
  falling edge at 88,359.232 ns of `test=resets` that a `negedge` process
  saw (Verilator 5.046). The bench's edge checks now use `posedge` and
  `negedge` processes, as the design does; the cause inside Verilator was
  not looked for.
- **Mutant 28 in sign-off's count.** Sign-off's mutant check counts 29 of
  30, so the 30 of 30 asked of release 1.1 is not reached there. The mutant
  clocks one tracker entry's byte register on the falling edge of `clk`.
  No legal stimulus shows that at the ports in zero-delay simulation
  (specification, section Test plan, and the record Mutant 28). The
  testbench may not reach inside the design and the mutant runs drop RTL
  assertions, so the test that kills it, `make edge_check`, runs beside the
  bench: it is a step of `make ci` and a planted fault of sign-off, and it
  fails on the mutant and passes on the design. The design and the mutant
  draw were not changed.
- **Views check corrected.** On the 832 ps layout the views check first
  failed on three `shift`-mode input rows, by up to 54.5 ps: the model
  session's worst `m_axi_` input path ended at `m_axi_bid`, an unread input
  without an arc in the model, under `shift` mode's 5 ns bound, where the
  netlist has no path at all. Since the port registers sit at the mean
  clock arrival, the real setup arcs on those inputs are negative and no
  longer hide that path. The check now leaves out a path whose end is
  neither a port nor clocked, in every session; its unit tests pass, and a
  model pin without the netlist's arcs still shows as a path in one
  session only. The release run used the corrected check.
- **No crossing without a latch.** Every change of clock-gate branch in a
  chain keeps its lockup latch (439).
- **Views.** The GDS is checked for presence and its SHA-256, which repeats
  between builds. The three SPEF files hold one extraction, since the kit
  has one set of rules. Model pin capacitances and limits are not compared
  with the netlist, and the chip's exemption of the block's cell from its
  derate was tried only in the router's timer. No chip router routed to
  the LEF's M9 supply pins (`runs/lef_supply_access.rst`).
- **DRC sampling.** Sign-off runs the kit's deck on 65 of the die's 325
  windows. The router's own check of the whole layout found no violation.
- **Model checking.** The Murphi message model leaves out the system-cache
  tracker, acknowledgment errors and `cm_ready` low, and liveness was not
  proved, as the models' findings state. The APB handshake's shorter
  request of release 1.4 is covered by the bench's reset sweep, not by a
  model.
- **Bench.** A random start state is exercised only by sign-off's
  gate-level simulation.

The RTL is frozen at commit `1b02328`; later changes need a reason from a
report, a review or a failing test. Release 1.2 made one, STASH_CREDITS
from 16 to 12 for the stash's size, and release 1.4 makes two, the match
register's enable and the APB request in the setup phase, each recorded
with its reason in the specification, section RTL freeze. Release 1.4.1
changes no RTL.

## Building

The tools that the project needs are the sign-off command `signoff`, the
OpenROAD flow scripts in `$FLOW_HOME`, OpenROAD, Verilator, Python 3, and the
synthesis, place-and-route, simulation and equivalence programs named in
[tools/README.rst](tools/README.rst), which also says which tool runs each
step. `build/` holds every generated file. The test command is `make ci`.

| command | what it does |
|---|---|
| `make ci` | function checks with mutants and coverage at design.json's period, the bench again at 1.0 ns, the bench in both simulators compared and at 833 ps and 833.333 ps, the edge check, the flow to placement with its checks, the equivalence proof of the placed netlist, the early sign-off, the layout, spare-cell and Vt checks with the unit tests of the project's checks, the release 1.2 layout rebuilt with its patch checks and the committed release 1.4 start, and the model checks |
| `make bench` | every run of the testbench in Verilator, at design.json's period and precision (`BENCH_PERIOD`, `BENCH_TIMESCALE` and `BENCH_DIR` change them) |
| `make bench_sim`, `make bench_compare` | every run in the team's simulator; both simulators' runs compared: AW and W handshake cycles, totals and figures |
| `make bench_periods` | the whole bench in the team's simulator at 833 ps and at 833.333 ps in 1 fs steps, and a run given 833.333 ps in 1 ps steps, which must stop at its start |
| `python3 tests/bench_probe/probe_833.py` | the release 1.4 bench at 833 ps with display lines and a waveform window, the figures of `runs/bench_period_833.rst` |
| `make model` | the Murphi models of fence release (outside CI; needs the Debian package rumur) |
| `make final` | the hand-off layout: the flow from synthesis to the routed database, the timing ECO stage and a GDS without time stamps |
| `make metal_eco` | the release 1.2 layout: the 1.2 patch on the committed 1.1 layout (pin moves of the edit list, incremental routing, final report, GDS) |
| `make eco_cones`, `make eco_changes`, `make eco_paths` | the registers whose next state the 1.2 change moved and the edit list checked on the 1.1 netlist; the patched DEF against the start; slack of the patched paths |
| `make masks` | the 1.1 and 1.2 GDS compared layer by layer, failing on any base layer |
| `make bench_1_1` | the bench built against the release 1.1 RTL, which must fail at the 13th stash beat |
| `make release_start` | the start files of a later patch, written from a full build of a release |
| `make next_start` | the committed release 1.4 start unpacked, its digests checked, read in and written back unchanged, with the layout and spare checks |
| `make congested_nets` | the gcell edges over the router's capacity after global route, the nets on them and the M6 tracks over the macro row |
| `make views` | the hand-off views (GDS, LEF, Liberty of `func` at SS, TT and FF and of `shift` at SS and FF, netlist, SPEF at SS, TT and FF, SDC of both modes) and a chip team's check of them |
| `make update_views` | copies the text views of a build into `views/`, which sign-off compares with a rebuild |
| `make spare_check` | the spare-cell check on the routed DEF as it stands |
| `make edge_check` | the RTL simulation in which every tracker entry register may change only on a rising edge of `clk` |
| `make signoff` | the full flow, the committed release 1.4 layout as a database for the frozen comparison, the views, the whole sign-off run and the project's own checks: layout targets, pin order and spare cells, chain targets, Vt share, clock report, scan shift simulation and four-state reset simulation; `RELEASE=1` runs the command's release bars, `RECORD=1` writes `runs/signoff.csv` |
| `make clock_tree` | the tree's buffers and the insertion delay and skew of each clock at SS, TT and FF |
| `make ir_drop`, `make ir_map` | the project's static drop analysis at a sign-off run's power (`SIGNOFF_RUN=build/signoff/NAME`), and its map at 1.25 times |
| `make power_sources` | the bump feed points of the sign-off configuration, from the floorplan |
| `make doc_picture` | the README's layout picture, scaled by ImageMagick's `convert` |

The scripts `flow/scripts/power_accounting.py` (power and area by cell
group from a sign-off run), `flow/scripts/scan_metrics.py` (latches,
branch entries, floor and scan wire length of a layout),
`flow/scripts/path_classes.tcl` (setup paths by class, with depth, fanout
and span) and `flow/scripts/corner_timing.tcl` (one mode at one corner
with a layout's parasitics) give the figures of the run records.

## Documents

- [Specification](doc/specification.rst)
- [Interface description](doc/interface.rst)
- [Design review](doc/design_review.rst)
- [Integration notes](doc/integration.rst)
- [Timing of sign-off run signoff_22](doc/timing_signoff.rst), generated from the run's reports
- Hand-off views in [views/](views/), generated by `make views` from the routed layout
- [Run records](runs/)
