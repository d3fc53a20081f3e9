# Cowlitz-ASR

Cowlitz-ASR is the accelerator output stash router of an AI inference SoC: a
flat ASAP7 block, `cowlitz_asr`, that takes 512-bit AXI4 write bursts from one
accelerator cluster and steers each burst, by a table of 20 address-range
descriptors, to a cache stash port, a system-cache write port or an AXI4 write
master to memory. Beats wait in a 128-beat staging buffer of ten
`fakeregfile_128x64` macros, two more macros count written and acknowledged
bytes for 128 tiles, and a tile's 64-bit completion message leaves only after
every burst accepted before it has been acknowledged. The core runs at
1.0 GHz at SS (0.63 V, 100 C); descriptors are programmed over APB3 at
100 MHz.

![layout](doc/layout.png)

The routed layout `route_12` of release 1.3 (245.9 x 123.0 um): the twelve
macros in mirrored pairs in a short row centred on the north edge, logic in
the corners beside it, the 2,655 interface pins along the south edge, and
55 clusters of spare cells spread over the standard-cell area, all unused.

**Status: signed off, release 1.3 at commit `f7035d8`** (tag
`release-1.3`), a new layout of the release 1.2 RTL that takes back area
and clock power from the scan lockup latches: the chains are ordered by
clock-gate branch, and the latches fall from 1,932 to 442. Every mask
changes; the outline, pins and pin order stay those of release 1.2, which
sign-off's frozen section checks against the release 1.2 layout. In a clean
checkout of the release commit, `.ci/run` (`make ci`) passed 11 of 11 steps
in 1,147 s, and `make signoff RELEASE=1` built the layout from the RTL,
rebuilt the release 1.2 layout for the frozen check, built and checked the
views, and ran the sign-off command with its release bars: run `signoff_17`
ends SIGNOFF PASS with 32 checks passed, the lock check among them, and no
pending row; every goal is met (power without the macros and cell area
included), the four project faults are caught, and every project check
passes. The release build's DEF, GDS, SPEF and views equal the working
build's byte for byte, and its figures equal those of `signoff_15`, which
recorded them in `runs/signoff.csv`. The release record is
`runs/release_1_3.rst`. Later commits change only documents, run records
and CI's unit tests (a test of the power accounting script).

## Releases

| release | commit | what changed | masks | sign-off run |
|---|---|---|---|---|
| 1.0 | `50090e3` | first signed-off layout, `route_8` | all | `signoff_7`, SIGNOFF PASS |
| 1.1 | `06b215c` | 55 spare-cell clusters (layout `route_9`); hand-off views that carry the block's derate in every arc, ship no reset arcs, add TT, FF and `shift` models, are committed under `views/` and compared by sign-off with a rebuild; an edge check that fails on mutant 28 | all | `signoff_10`, SIGNOFF PASS |
| 1.2 | `353a70b` | stash credits from 16 to 12 as a metal-only patch on four spares of `route_9` (layout `credits_12`); LEF's M9 obstruction clear of the supply pins; GDS without time stamps | M2 to M7 and V1 to V6 | `signoff_12`, SIGNOFF PASS |
| 1.3 | `f7035d8` | chains ordered by clock-gate branch: 442 lockup latches for 1,932, a smaller clock tree, 0.36 mW and 411 um2 less (layout `route_12`, same RTL, outline and pins) | all | `signoff_17`, SIGNOFF PASS |

How each release is built: check out its tag and run `make signoff
RELEASE=1`. At `release-1.0` and `release-1.1` that runs the full flow from
the RTL (`route_8`, `route_9`). At `release-1.2` it reads the committed 1.1
layout in `eco/release_1_1`, applies the edit list `eco/credits_12.tsv`,
and signs off the patched layout. Release 1.3 runs the full flow from the
1.2 RTL again; it also rebuilds the 1.2 layout from the same committed
start and edit list, since sign-off compares the new layout with it. The
1.3 layout is committed in [eco/release_1_3](eco/release_1_3/) as the
start of the next metal-only patch.

## Targets and results

Figures of release 1.3 from `signoff_17` on `route_12` (equal to
`signoff_15`'s), beside those of release 1.2 from `signoff_12` on
`credits_12`.

| target | limit | 1.3 | 1.2 | state |
|---|---|---|---|---|
| core clock, setup at SS with 5% OCV, both modes | 1.0 GHz, slack >= 0 (kept at +25 ps) | +31.8 ps (`func`); `shift` +187.7 ps | +40.2 ps; `shift` +206.8 ps | met |
| hold at SS, TT and FF, `func` | slack >= 0 (kept at +10 ps) | +33.9 / +18.5 / +12.4 ps | +34.4 / +18.7 / +11.6 ps | met |
| hold at SS, TT and FF, `shift` | slack >= 0 (kept at +10 ps) | +34.6 / +22.6 / +12.8 ps | +38.0 / +24.1 / +12.6 ps | met |
| ingress and egress throughput, full-rate workload | 64 GB/s | 64.0 and 64.0 GB/s | the same | met |
| beat to idle target | 9 cycles | 5 cycles | 5 cycles | met |
| stash credits | 12, one beat a cycle from the stash alone | unchanged RTL: 12 beats in a credit hold, 1.000 beats a cycle | the same | met |
| lockup latches | at most 600 (under a third of 1.2's) | 442 (floor 433) | 1,932 | met |
| scan wire length (nets joining SI pins, routed) | at most 10% over 1.2 | 138,367 um, +2.8% | 134,611 um | met |
| power less the macros at the workload | falls by at least the removed latches' own power (0.0687 mW) | 6.875 mW, 0.362 mW less | 7.237 mW | met |
| cell area | falls by at least the removed latches' area (325.9 um2) | 10,815.6 um2, 411.0 um2 less | 11,226.6 um2 | met |
| static IR drop at the workload's power | 2.4% | 1.98% VDD, 1.69% VSS at 73.3 mW (estimate) | 1.65%, 1.55% at 73.7 mW | met |
| static IR drop at 1.25 x peak | 3% | 2.47% VDD, 2.11% VSS at 91.7 mW (`make ir_map`, estimate) | 2.06%, 1.93% at 92.1 mW | met |
| port-register skew, `func`, SS/TT/FF | plan: 30 ps | 16.4 / 16.0 / 16.4 ps | 17.9 / 15.7 / 17.7 ps | met |
| scan chains | 16, `clk` chains within 1% of their mean, traced and shifted | 15 of 1,238 to 1,260 flops on `clk` (at most 0.93% off), 126 on `pclk`; traced on the routed DEF, shifted on the routed netlist | 15 x 1,249 or 1,250, 126 | met |
| global route | without overflow | no gcell edge short of tracks, but 68 edges one track over the router's derated capacity | 113 edges | open |
| frozen against release 1.2 | ports, pins, pin order, outline | 0 changes in each; every other layer new | - | met |
| spare cells | every logic cell within 25 um of a cluster, 1 to 2% of cell area, tied, off the chains | 1,210 unused in 55 clusters; farthest cell 18.1 um; 1.42% | the same kinds and counts | met |
| utilization at the start of placement | 46% | 46.1% without spares, 46.6% with them | the same | met |
| SLVT share | 28% of cells | 1.6% | 2.4% | met |
| clock-pin slew at TT | 60 ps | 32.4 ps | 32.9 ps | met |
| outline (frozen) | 245.92 x 122.96 um, 2:1, long edge south | 245.92 x 122.96 um | the same | met |
| signal layers | M1 to M7 | M2 to M7 | M2 to M7 | met |
| DRC, LVS, routing | clean | 0 violations beyond the stock markers (the deck on 65 of 325 windows) | the same | met |
| equivalence | layout equal to the RTL | proved: 19,311 register next states and 2,016 outputs | proved | met |
| gate-level simulation | every bench run | 24 of 24 (12 runs on two netlists) | 24 of 24 | met |
| hand-off views | every model within 10 ps of the netlist on every interface; LEF pins as 1.2 | 5 models, largest difference 2.8 ps; LEF pins equal to 1.2's | 2.4 ps | met |
| mutants, coverage | 85%, 70%, 90% | 29 of 30, 20 of 20, 100% lines and branches; mutant 28 fails the edge check | the same | met (see open items) |

The recovery in figures (per-instance power at the workload, from
`signoff_12` and `signoff_15`; `runs/lockup_baseline.rst` and
`runs/lockup_recovery_1_3.rst` give the detail):

| | 1.2 | 1.3 |
|---|---|---|
| lockup latches: cells, area, power | 1,932, 422.5 um2, 0.0891 mW | 442, 96.7 um2, 0.0087 mW |
| clock-tree buffers: cells, area, power | 2,263, 370.0 um2, 2.7805 mW | 2,134, 340.8 um2, 2.5363 mW |
| hold buffers: cells, area | 3,862, 340.1 um2 | 3,456, 302.0 um2 |
| cells, cell area | 58,276, 11,226.6 um2 | 56,058, 10,815.6 um2 |
| power: total, less macros | 73.683, 7.237 mW | 73.316, 6.875 mW |
| clock, sequential, combinational power | 3.359, 2.443, 1.435 mW | 3.118, 2.364, 1.393 mW |
| internal, switching, leakage power | 68.778, 3.307, 1.598 mW | 68.565, 3.166, 1.585 mW |
| `clk` insertion delay and skew at the registers, SS / TT / FF | 343.2-410.2, 254.3-305.8, 203.5-247.6 ps | 326.4-389.2, 240.3-294.7, 192.1-241.9 ps |
| routed wire | 637,463 um | 615,047 um |

The requirement's first estimate was about 50,000 cells. The first synthesis
gave 42,741 at NUM_DESCRIPTORS 20, the end of the accepted range nearest that
estimate, and the specification's planned size was corrected to about 43,000.

The kit's Liberty view of `fakeregfile_128x64` charges 1.345 pJ on each edge
of `rclk` and `wclk`, about 5.5 mW a macro at the workload, and sign-off
counts it: the twelve macros draw 66.4 of the workload's 73.3 mW. That is
more than the 2.5 mW a macro that the requirement assigns, so the drop was
judged at the larger figure. The view is typical only and its power was not
characterized, so every power and IR figure is an estimate. The drop map at
1.25 times is `doc/ir_map.png`.

The project's own checks in `make signoff` on `route_12` all pass: the
hand-off views and their check (run first, because sign-off compares the
committed views with them), layout targets (outline, utilization, macros,
pins, chains traced from `scan_in` to `scan_out` with their lockup latches,
chain balance, layers), the pin order, the spare cells, the chain targets
(latches and scan wire length), the SLVT share, the port-register skew at
SS, TT and FF on extracted parasitics, the scan shift simulation through
all 16 chains of the routed netlist, and the four-state reset simulation.
Sign-off compares the layout with release 1.2's under its frozen section
(ports, pins, pin order, outline), judges the power and area targets as
goals, and plants four project faults (mutant 28, a second falling-edge
tracker register, a spare cluster taken out of the routed DEF, and a spare
input moved onto a signal), each of which must fail its check.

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

The locked pending list, `tb/pending`, has one row, `cowlitz_asr:*`, which
lets a recovery release keep items open while it runs; sign-off runs
`signoff_15` and `signoff_17` needed none of it. These items are open or known weak:

- **Global route overflow.** The recovery asks for global route without
  overflow. Global route of `route_12` leaves no gcell edge short of
  tracks, but 68 edges are one track over the router's derated capacity
  (its 15% reserve on M2 to M7), 56 of them over the macro row and 55 on
  edges whose derated capacity is one or two tracks. Three attempts (the
  flow as it stands, the router's full 30 iterations without
  `-allow_congestion`, and no reserve over the macro row) gave 67, 63 and
  61 such edges (`runs/lockup_recovery_1_3.rst`). Detailed routing ends
  with no violation, and release 1.2's layout had 113 such edges.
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
- **Thin hold margin.** The minimum hold slack is +12.4 ps at FF, on an
  APB input (`apb_pwdata[12]` to `u_apb_slave.limit_low[12]`).
- **Setup margin and drop.** The new layout's `func` setup slack at SS is
  +31.8 ps, against +40.2 ps in release 1.2 (bound +25 ps), and its static
  drop rose to 1.98% on VDD at the workload (bound 2.4%) and 2.47% at 1.25
  times (bound 3%): the worst point is a macro clock buffer at the end of
  the top row's rails, whose share of the drop below M8 rose from 4.1 to
  7.0 mV. Neither was worked on further.
- **No crossing without a latch.** The rule that lets a crossing between
  branches of `clk` go without a lockup latch where `shift` hold stays at
  +10 ps was not tried, since ordering alone met the latch, power and area
  targets; every change of branch keeps its latch.
- **Views.** The GDS is checked for presence and its SHA-256, which now
  repeats between builds. The three SPEF files hold one extraction, since
  the kit has one set of rules. Model pin capacitances and limits are not
  compared with the netlist, and the chip's exemption of the block's cell
  from its derate was tried only in the router's timer. No chip router
  routed to the LEF's M9 supply pins. A chip-level read shows them clear of
  the obstruction (`runs/lef_supply_access.rst`).
- **DRC sampling.** Sign-off runs the kit's deck on 65 of the die's 325
  windows. Two more draws (`--seed 2` and `--seed 3`) passed too, and
  their union of windows was not computed. The router's own check of the
  whole layout found no violation.
- **Model checking.** The Murphi message model leaves out the system-cache
  tracker, acknowledgment errors and `cm_ready` low, and liveness was not
  proved, as the models' findings state.
- **Bench.** The accelerator model has an ordering race between processes
  that can time W differently in the two simulators; both pass. A random
  start state is exercised only by sign-off's gate-level simulation.

The RTL is frozen at commit `1b02328`; later changes need a reason from a
report, a review or a failing test. Release 1.2 makes one, STASH_CREDITS
from 16 to 12 for the stash's size, recorded in the specification, section
RTL freeze. Release 1.3 changes no RTL.

## Building

The tools that the project needs are the sign-off command `signoff`, the
OpenROAD flow scripts in `$FLOW_HOME`, OpenROAD, Verilator, Python 3, and the
synthesis, place-and-route, simulation and equivalence programs named in
[tools/README.rst](tools/README.rst), which also says which tool runs each
step. `build/` holds every generated file. The test command is `make ci`.

| command | what it does |
|---|---|
| `make ci` | function checks with mutants and coverage, the edge check, the flow to placement with its checks, the equivalence proof of the placed netlist, the early sign-off, the layout, spare-cell and Vt checks with the unit tests of the project's checks, the release 1.2 layout rebuilt with its patch checks and the committed release 1.3 start, and the model checks |
| `make bench` | every run of the testbench in Verilator |
| `make model` | the Murphi models of fence release (outside CI; needs the Debian package rumur) |
| `make final` | the hand-off layout: the flow from synthesis to the routed database, the timing ECO stage and a GDS without time stamps |
| `make metal_eco` | the release 1.2 layout: the 1.2 patch on the committed 1.1 layout (pin moves of the edit list, incremental routing, final report, GDS) |
| `make eco_cones`, `make eco_changes`, `make eco_paths` | the registers whose next state the 1.2 change moved and the edit list checked on the 1.1 netlist; the patched DEF against the start; slack of the patched paths |
| `make masks` | the 1.1 and 1.2 GDS compared layer by layer, failing on any base layer |
| `make bench_1_1` | the bench built against the release 1.1 RTL, which must fail at the 13th stash beat |
| `make release_start` | the start files of a later patch, written from a full build of a release |
| `make next_start` | the committed release 1.3 start unpacked, its digests checked, read in and written back unchanged, with the layout and spare checks |
| `make views` | the hand-off views (GDS, LEF, Liberty of `func` at SS, TT and FF and of `shift` at SS and FF, netlist, SPEF at SS, TT and FF, SDC of both modes) and a chip team's check of them |
| `make update_views` | copies the text views of a build into `views/`, which sign-off compares with a rebuild |
| `make spare_check` | the spare-cell check on the routed DEF as it stands |
| `make edge_check` | the RTL simulation in which every tracker entry register may change only on a rising edge of `clk` |
| `make signoff` | the full flow, the release 1.2 layout for the frozen comparison, the views, the whole sign-off run and the project's own checks: layout targets, pin order and spare cells, chain targets, Vt share, clock report, scan shift simulation and four-state reset simulation; `RELEASE=1` runs the command's release bars, `RECORD=1` writes `runs/signoff.csv` |
| `make clock_tree` | the tree's buffers and the insertion delay and skew of each clock at SS, TT and FF |
| `make ir_drop`, `make ir_map` | the project's static drop analysis at a sign-off run's power (`SIGNOFF_RUN=build/signoff/NAME`), and its map at 1.25 times |
| `make power_sources` | the bump feed points of the sign-off configuration, from the floorplan |
| `make doc_picture` | the README's layout picture, scaled by ImageMagick's `convert` |

The scripts `flow/scripts/power_accounting.py` (power and area by cell
group from a sign-off run) and `flow/scripts/scan_metrics.py` (latches,
branch entries, floor and scan wire length of a layout) give the recovery's
figures.

## Documents

- [Specification](doc/specification.rst)
- [Interface description](doc/interface.rst)
- [Design review](doc/design_review.rst)
- [Integration notes](doc/integration.rst)
- [Timing of sign-off run signoff_15](doc/timing_signoff.rst), generated from the run's reports
- Hand-off views in [views/](views/), generated by `make views` from the routed layout
- [Run records](runs/)
