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

The routed layout `route_9` (245.9 x 123.0 um): the twelve macros in mirrored
pairs in a short row centred on the north edge, logic in the corners beside
it, the 2,655 interface pins along the south edge, and 55 clusters of spare
cells spread over the standard-cell area.

**Status: signed off, release 1.1 at commit `06b215c`** (tag
`release-1.1`). In a clean checkout of that commit, `make ci` passed (10 of
10 steps in 841 s) and `make signoff RELEASE=1` rebuilt the layout from the
sources to GDS, ECO stage included, built and checked the views, and ran the
sign-off command with its release bars: run `signoff_10` ends SIGNOFF PASS
with 30 checks passed and no pending row, the rebuilt views equal the
committed ones, the three project faults are caught, and every project
check passes. The rebuilt layout is `route_9` (the routed DEF has the same
SHA-256), and its figures equal those of `signoff_9`, which recorded them in
`runs/signoff.csv`. The release record is `runs/release_1_1.rst`.

## Releases

| release | commit | what changed | sign-off run |
|---|---|---|---|
| 1.0 | `50090e3` | first signed-off layout, `route_8` | `signoff_7`, SIGNOFF PASS |
| 1.1 | `06b215c` | 55 spare-cell clusters (layout `route_9`); hand-off views that carry the block's derate in every arc, ship no reset arcs, add TT, FF and `shift` models, are committed under `views/` and compared by sign-off with a rebuild; an edge check that fails on mutant 28 | `signoff_10`, SIGNOFF PASS |

Release 1.0 stays as it was at its commit and tag `release-1.0`. It was not
rebuilt after release 1.1. The RTL is the same in both.

## Targets and results

Figures of release 1.1 from `signoff_10` on `route_9` (equal to `signoff_9`'s), beside those of release 1.0 from `signoff_7` on `route_8`. Later commits change only documents and run records.

| target | limit | 1.1 | 1.0 | state |
|---|---|---|---|---|
| core clock, setup at SS with 5% OCV, both modes | 1.0 GHz, slack >= 0 (release 1.1 keeps +25 ps) | +40.2 ps (`func`); `shift` +206.8 ps | +32.7 ps; `shift` +160.2 ps | met |
| hold at SS, TT and FF, both modes | slack >= 0 (release 1.1 keeps +10 ps) | +11.6 ps (FF, `func`); `shift` +12.6 ps | +12.6 ps (FF, both modes) | met |
| ingress and egress throughput, full-rate workload | 64 GB/s | 64.0 and 64.0 GB/s | 64.0 and 64.0 GB/s | met |
| beat to idle target | 9 cycles | 5 cycles | 5 cycles | met |
| static IR drop at the workload's power | 2.4% | 1.65% VDD, 1.55% VSS at 73.7 mW (estimate) | 1.77% VDD, 1.68% VSS at 73.5 mW | met |
| static IR drop at 1.25 x peak | 3% | 2.06% VDD, 1.93% VSS at 92.1 mW (`make ir_map`, estimate) | 2.21% VDD, 2.10% VSS | met |
| port-register skew, `func`, SS/TT/FF | plan: 30 ps | 17.9 / 15.7 / 17.8 ps | 17.2 / 15.4 / 15.9 ps | met |
| scan chains | 16, `clk` chains within 1% of their mean | 15 x 1,249 or 1,250 flops on `clk`, 126 on `pclk` | the same | met |
| spare cells | every logic cell within about 25 um of a cluster, 1 to 2% of cell area | 55 clusters, 1,210 cells (110 flops), 151.6 um2 (1.37% of the logic cells), farthest cell 18.1 um | none | met |
| utilization at the start of placement | 46% | 46.1% without spares, 46.6% with them | 46.1% | met |
| SLVT share | 28% of cells | 2.4% of the design's cells (2.3% with spares) | 1.3% | met |
| clock-pin slew at TT | 60 ps | 32.9 ps | 29.7 ps | met |
| outline (frozen) | 245.92 x 122.96 um, 2:1, long edge south | 245.92 x 122.96 um | the same | met |
| pins | south in interface order, north for APB, clocks, resets, scan | every pin on its edge, in order and on its layer | the same | met |
| signal layers | M1 to M7 | M2 to M7 | M2 to M7 | met |
| DRC, LVS, routing | clean | 0 violations beyond the stock markers | the same | met |
| cell count | corrected plan about 43,000 (ceiling 86,000) | 42,741 synthesized | 42,741 | met |
| hand-off views | every model within 10 ps of the netlist on every interface | 5 models, largest difference 2.4 ps | SS model only, reset arcs 287 ps optimistic | met |
| mutants, coverage | 85%, 70%, 90% | 29 of 30, 20 of 20, 100% lines and branches; mutant 28 fails the edge check | 29 of 30, 20 of 20, 100% | met (see open items) |

The requirement's first estimate was about 50,000 cells. The first synthesis
gave 42,741 at NUM_DESCRIPTORS 20, the end of the accepted range nearest that
estimate, and the specification's planned size was corrected to about 43,000.

The kit's Liberty view of `fakeregfile_128x64` charges 1.345 pJ on each edge
of `rclk` and `wclk`, about 5.5 mW a macro at the workload, and sign-off
counts it: the twelve macros draw 66.4 of the workload's 73.7 mW. That is
more than the 2.5 mW a macro that the requirement assigns, so the drop was
judged at the larger figure. The view is typical only and its power was not
characterized, so every power and IR figure is an estimate. The drop map at
1.25 times is `doc/ir_map.png`.

The project's own checks in `make signoff` on `route_9` all pass: the
hand-off views and their check (run first, because sign-off compares the
committed views with them), layout targets (outline, utilization, macros,
pins, chains traced from `scan_in` to `scan_out`, chain balance, layers),
the pin order, the spare cells, the SLVT share, the port-register skew at
SS, TT and FF on extracted parasitics, the scan shift simulation through
all 16 chains of the routed netlist, and the four-state reset simulation.
The timing ECO stage lies on the path to sign-off and found nothing to fix.
Sign-off also plants three project faults (mutant 28, a second
falling-edge tracker register, and a spare cluster taken out of the routed
DEF) and requires each to fail its check.

## Hand-off views

`make views` builds the views from the routed layout, and the text views are
committed in [views/](views/). The integration notes, section Hand-off
views, describe each one in full, with the derate rule and the reset
constraint that the chip applies.

| view | file | holds | leaves out |
|---|---|---|---|
| LEF | `views/cowlitz_asr.lef` | outline, 2,774 signal pins as routed, `VDD` and `VSS` on the M9 straps where the bumps land, obstructions on M1 to M9 | antenna figures |
| Liberty | `views/cowlitz_asr_func_ss.lib`, `_func_tt`, `_func_ff`, `_shift_ss`, `_shift_ff` | one timing model a mode and corner, with the block's derate in every arc | arcs on `rst_n`, `presetn`, `scan_en`, `test_mode` and the unread and constant pins; the mean clock arrival; power |
| netlist | `views/cowlitz_asr.v.gz` | the routed netlist with the scan chains and the spare cells | physical-only cells |
| SDC | `views/cowlitz_asr_func.sdc`, `views/cowlitz_asr_shift.sdc` | the constraints of each mode as the block was timed | nothing for the models: they serve the netlist |
| GDS | build only, SHA-256 in the release record | the routed block with the standard cells | the macro's layout, which the kit does not provide |
| SPEF | build only, SHA-256 in the release record | parasitics at SS, TT and FF | a second extraction: the kit has one set of rules, so the three files are equal |

## What is open

Nothing stands in `signoff/pending`. These items are open or known weak:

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
- **Thin hold margin.** The minimum hold slack is +11.6 ps at FF, on an
  APB input (`apb_pwdata[16]` to `u_apb_slave.base_low[16]`).
- **Views.** The GDS is checked only for presence and its SHA-256, which
  differs between builds because the GDS header holds its write time. The
  three SPEF files hold one extraction, since the kit has one set of rules.
  Model pin capacitances and limits are not compared with the netlist, and
  the chip's exemption of the block's cell from its derate was tried only
  in the router's timer.
- **Model checking.** The Murphi message model leaves out the system-cache
  tracker, acknowledgment errors and `cm_ready` low, and liveness was not
  proved, as the models' findings state.
- **Bench.** The accelerator model has an ordering race between processes
  that can time W differently in the two simulators; both pass. A random
  start state is exercised only by sign-off's gate-level simulation.

The RTL is frozen at commit `1b02328`; later changes need a reason from a
report, a review or a failing test. None was needed.

## Building

The tools that the project needs are the sign-off command `signoff`, the
OpenROAD flow scripts in `$FLOW_HOME`, OpenROAD, Verilator, Python 3, and the
synthesis, place-and-route, simulation and equivalence programs named in
[tools/README.rst](tools/README.rst), which also says which tool runs each
step. `build/` holds every generated file. The test command is `make ci`.

| command | what it does |
|---|---|
| `make ci` | function checks with mutants and coverage, the edge check, the flow to placement with its checks, the equivalence proof of the placed netlist, the early sign-off, and the layout, spare-cell, Vt and model checks |
| `make bench` | every run of the testbench in Verilator |
| `make model` | the Murphi models of fence release (outside CI; needs the Debian package rumur) |
| `make final` | the flow from synthesis to the routed database and GDS |
| `make eco` | the timing ECO on the routed database |
| `make views` | the hand-off views (GDS, LEF, Liberty of `func` at SS, TT and FF and of `shift` at SS and FF, netlist, SPEF at SS, TT and FF, SDC of both modes) and a chip team's check of them |
| `make update_views` | copies the text views of a build into `views/`, which sign-off compares with a rebuild |
| `make spare_check` | the spare-cell check on the routed DEF as it stands |
| `make edge_check` | the RTL simulation in which every tracker entry register may change only on a rising edge of `clk` |
| `make signoff` | the flow to GDS with the ECO stage, the views, the whole sign-off run and the project's own checks: layout targets, pin order and spare cells, Vt share, clock report, scan shift simulation and four-state reset simulation; `RELEASE=1` runs the command's release bars, `RECORD=1` writes `runs/signoff.csv` |
| `make ir_drop`, `make ir_map` | the project's static drop analysis at a sign-off run's power (`SIGNOFF_RUN=build/signoff/NAME`), and its map at 1.25 times |
| `make power_sources` | the bump feed points of the sign-off configuration, from the floorplan |

## Documents

- [Specification](doc/specification.rst)
- [Interface description](doc/interface.rst)
- [Design review](doc/design_review.rst)
- [Integration notes](doc/integration.rst)
- [Timing of sign-off run signoff_9](doc/timing_signoff.rst), generated from the run's reports
- Hand-off views in [views/](views/), generated by `make views` from the routed layout
- [Run records](runs/)
