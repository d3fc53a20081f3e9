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

The routed layout `credits_12` (245.9 x 123.0 um), which is `route_9` of
release 1.1 with the metal-only patch of release 1.2: the twelve macros in
mirrored pairs in a short row centred on the north edge, logic in the
corners beside it, the 2,655 interface pins along the south edge, and 55
clusters of spare cells spread over the standard-cell area, four cells of
which the patch uses.

**Status: signed off, release 1.2 at commit `353a70b`** (tag
`release-1.2`), a metal-only patch on release 1.1. The stash credits go
from 16 to 12 on four spare cells, with metal and via masks only (M2 to M7
and V1 to V6). The patch starts from the routed DEF of release 1.1 as
committed in [eco/release_1_1](eco/release_1_1/), whose SHA-256 is that of
`route_9`, and is written by the edit list
[eco/credits_12.tsv](eco/credits_12.tsv). In a clean checkout of the
release commit, `make ci` passed (11 of 11 steps in 1,084 s) and `make
signoff RELEASE=1` applied the patch, built and checked the views, and ran
the sign-off command with its release bars: run `signoff_12` ends SIGNOFF
PASS with 31 checks passed and no pending row, the frozen check finds no
cell added, removed, resized or moved and the ten rerouted nets of the edit
list, equivalence with the new RTL is proved, the four project faults are
caught, and every project check passes. The release build's DEF, GDS and
views equal the working build's byte for byte, and its figures equal those
of `signoff_11`, which recorded them in `runs/signoff.csv`. The release
record is `runs/release_1_2.rst`.

## Releases

| release | commit | what changed | sign-off run |
|---|---|---|---|
| 1.0 | `50090e3` | first signed-off layout, `route_8` | `signoff_7`, SIGNOFF PASS |
| 1.1 | `06b215c` | 55 spare-cell clusters (layout `route_9`); hand-off views that carry the block's derate in every arc, ship no reset arcs, add TT, FF and `shift` models, are committed under `views/` and compared by sign-off with a rebuild; an edge check that fails on mutant 28 | `signoff_10`, SIGNOFF PASS |
| 1.2 | `353a70b` | stash credits from 16 to 12 as a metal-only patch on four spares of `route_9` (layout `credits_12`); masks changed: M2 to M7 and V1 to V6, no base layer; LEF's M9 obstruction clear of the supply pins; GDS without time stamps | `signoff_12`, SIGNOFF PASS |

Release 1.0 stays as it was at its commit and tag `release-1.0`, and
release 1.1 at `06b215c` and tag `release-1.1`, where `make signoff` still
builds `route_9` from the RTL. Release 1.2 does not rebuild the layout: its
`make signoff` reads the committed 1.1 layout, applies the patch, and signs
off the result. The full flow from the 1.2 RTL (`make final`) builds a new
layout, which is not the hand-off and would change every mask.

## Targets and results

Figures of release 1.2 from `signoff_12` on `credits_12` (equal to
`signoff_11`'s), beside those of release 1.1 from `signoff_10` on
`route_9`. Later commits change only documents and run records.

| target | limit | 1.2 | 1.1 | state |
|---|---|---|---|---|
| core clock, setup at SS with 5% OCV, both modes | 1.0 GHz, slack >= 0 (kept at +25 ps) | +40.2 ps (`func`); `shift` +206.8 ps | +40.2 ps; `shift` +206.8 ps | met |
| hold at SS, TT and FF, `func` | slack >= 0 (kept at +10 ps) | +34.4 / +18.7 / +11.6 ps | +34.4 / +18.7 / +11.6 ps | met |
| hold at SS, TT and FF, `shift` | slack >= 0 (kept at +10 ps) | +38.0 / +24.1 / +12.6 ps | +38.0 / +24.1 / +12.6 ps | met |
| patched paths (`stash_credit[2..4]/D`, router's timer) | setup and hold >= 0 | setup at SS +214.9 ps, hold at FF +83.9 ps | +307.8 ps, +59.2 ps | met |
| ingress and egress throughput, full-rate workload | 64 GB/s | 64.0 and 64.0 GB/s | 64.0 and 64.0 GB/s | met |
| beat to idle target | 9 cycles | 5 cycles | 5 cycles | met |
| stash credits | 12, one beat a cycle from the stash alone | 12 beats in a credit hold, the 13th after it; credit loop 4 to 6 cycles, 1.000 beats a cycle | 16 | met |
| static IR drop at the workload's power | 2.4% | 1.65% VDD, 1.55% VSS at 73.7 mW (estimate) | the same | met |
| static IR drop at 1.25 x peak | 3% | 2.06% VDD, 1.93% VSS at 92.1 mW (`make ir_map`, estimate) | the same | met |
| port-register skew, `func`, SS/TT/FF | plan: 30 ps | 17.9 / 15.7 / 17.7 ps | 17.9 / 15.7 / 17.8 ps | met |
| scan chains | 16, `clk` chains within 1% of their mean | 15 x 1,249 or 1,250 flops on `clk`, 126 on `pclk`, unchanged | the same | met |
| base layers | unchanged from release 1.1 | 0 cells added, removed, resized or moved; no layer below M1 changed; M1, M8, M9, V7 and V8 unchanged | - | met |
| patch | only the edit list's nets rerouted | 10 nets rerouted, the 10 of the edit list; no other net touched | - | met |
| spare cells | every logic cell within about 25 um of a cluster, 1 to 2% of cell area | 1,206 of 1,210 unused; farthest cell 18.1 um from a cluster, 18.6 um from an unused AO22 | 1,210 unused, 18.1 um | met |
| utilization at the start of placement | 46% | 46.1% without spares, 46.6% with them | the same | met |
| SLVT share | 28% of cells | 2.4% of the design's cells | the same | met |
| clock-pin slew at TT | 60 ps | 32.9 ps | 32.9 ps | met |
| outline (frozen) | 245.92 x 122.96 um, 2:1, long edge south | 245.92 x 122.96 um | the same | met |
| pins | south in interface order, north for APB, clocks, resets, scan | unchanged, and sign-off's frozen check finds pins and their order unchanged | the same | met |
| signal layers | M1 to M7 | M2 to M7 | M2 to M7 | met |
| DRC, LVS, routing | clean | 0 violations beyond the stock markers | the same | met |
| equivalence | layout equal to the RTL | proved against the resynthesized 1.2 RTL and against the RTL, register by register | proved | met |
| cell count | corrected plan about 43,000 (ceiling 86,000) | layout cells of 1.1; 42,798 in the resynthesized netlist | 42,741 | met |
| hand-off views | every model within 10 ps of the netlist on every interface | 5 models, largest difference 2.4 ps; LEF M9 pins reachable | 2.4 ps; M9 pins under the obstruction | met |
| mutants, coverage | 85%, 70%, 90% | 29 of 30, 20 of 20, 100% lines and branches; mutant 28 fails the edge check | the same | met (see open items) |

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

The project's own checks in `make signoff` on `credits_12` all pass: the
hand-off views and their check (run first, because sign-off compares the
committed views with them), layout targets (outline, utilization, macros,
pins, chains traced from `scan_in` to `scan_out`, chain balance, layers)
against the 1.1 floorplan and chain files, the pin order, the spare cells
against the edit list, the SLVT share, the port-register skew at SS, TT
and FF on extracted parasitics, the scan shift simulation through all 16
chains of the routed netlist, and the four-state reset simulation.
Sign-off compares the patched layout with the 1.1 start under its frozen
section (ports, clock tree, placement, base layers, pins, pin order,
outline, and the wires of M8, M9, V7 and V8), and plants four project
faults (mutant 28, a second falling-edge tracker register, a spare cluster
taken out of the routed DEF, and a spare connected outside the edit list),
each of which must fail its check. The patch itself and its checks are
described in `runs/metal_eco_credits_12.rst`.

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
- **Views.** The GDS is checked for presence and its SHA-256, which now
  repeats between builds. The three SPEF files hold one extraction, since
  the kit has one set of rules. Model pin capacitances and limits are not
  compared with the netlist, and the chip's exemption of the block's cell
  from its derate was tried only in the router's timer. No chip router
  routed to the LEF's M9 supply pins. A chip-level read shows them clear of
  the obstruction (`runs/lef_supply_access.rst`).
- **Patch.** The reset net `net5759` that the patch extends also gates the
  accelerator handshake outputs: the model arcs of `s_axi_wready`,
  `s_axi_awready` and `s_axi_bvalid` grew by up to 9.6 ps at SS and their
  setup slack at sign-off fell from +173.5 to +163.0 ps. Cluster 30 has no
  unused AO22 left. The cone comparison that found the changed registers
  judged 1,429 wide cones by random vectors only; sign-off's equivalence
  check is the proof.
- **DRC sampling.** Sign-off runs the kit's deck on 65 of the die's 325
  windows, and the default draw of `signoff_11` and `signoff_12` missed the
  patched area. Draws with other seeds covered the counter (seed 2) and
  cluster 30 (seed 5) and passed. The router's own check of the rerouted
  nets found no violation.
- **Model checking.** The Murphi message model leaves out the system-cache
  tracker, acknowledgment errors and `cm_ready` low, and liveness was not
  proved, as the models' findings state.
- **Bench.** The accelerator model has an ordering race between processes
  that can time W differently in the two simulators; both pass. A random
  start state is exercised only by sign-off's gate-level simulation.

The RTL is frozen at commit `1b02328`; later changes need a reason from a
report, a review or a failing test. Release 1.2 makes one, STASH_CREDITS
from 16 to 12 for the stash's size, recorded in the specification, section
RTL freeze.

## Building

The tools that the project needs are the sign-off command `signoff`, the
OpenROAD flow scripts in `$FLOW_HOME`, OpenROAD, Verilator, Python 3, and the
synthesis, place-and-route, simulation and equivalence programs named in
[tools/README.rst](tools/README.rst), which also says which tool runs each
step. `build/` holds every generated file. The test command is `make ci`.

| command | what it does |
|---|---|
| `make ci` | function checks with mutants and coverage, the edge check, the flow to placement with its checks, the equivalence proof of the placed netlist, the early sign-off, the layout, spare-cell and Vt checks, the metal-only patch with its cone, DEF, mask and spare checks, and the model checks |
| `make bench` | every run of the testbench in Verilator |
| `make model` | the Murphi models of fence release (outside CI; needs the Debian package rumur) |
| `make final` | the flow from synthesis to the routed database and GDS (a new layout, not the 1.2 hand-off) |
| `make eco` | the timing ECO on the routed database of `make final` |
| `make metal_eco` | the 1.2 patch on the committed 1.1 layout: pin moves of the edit list, incremental routing, final report and a GDS without time stamps |
| `make eco_cones`, `make eco_changes`, `make eco_paths` | the registers whose next state changed and the edit list checked on the 1.1 netlist; the patched DEF against the start; slack of the patched paths |
| `make masks` | the 1.1 and 1.2 GDS compared layer by layer, failing on any base layer |
| `make bench_1_1` | the bench built against the release 1.1 RTL, which must fail at the 13th stash beat |
| `make release_start` | the start files of a later patch, written from a full build of a release |
| `make views` | the hand-off views (GDS, LEF, Liberty of `func` at SS, TT and FF and of `shift` at SS and FF, netlist, SPEF at SS, TT and FF, SDC of both modes) and a chip team's check of them |
| `make update_views` | copies the text views of a build into `views/`, which sign-off compares with a rebuild |
| `make spare_check` | the spare-cell check on the routed DEF as it stands |
| `make edge_check` | the RTL simulation in which every tracker entry register may change only on a rising edge of `clk` |
| `make signoff` | the patch on the 1.1 layout, the views, the whole sign-off run and the project's own checks: layout targets, pin order and spare cells, Vt share, clock report, scan shift simulation and four-state reset simulation; `RELEASE=1` runs the command's release bars, `RECORD=1` writes `runs/signoff.csv` |
| `make ir_drop`, `make ir_map` | the project's static drop analysis at a sign-off run's power (`SIGNOFF_RUN=build/signoff/NAME`), and its map at 1.25 times |
| `make power_sources` | the bump feed points of the sign-off configuration, from the floorplan |

## Documents

- [Specification](doc/specification.rst)
- [Interface description](doc/interface.rst)
- [Design review](doc/design_review.rst)
- [Integration notes](doc/integration.rst)
- [Timing of sign-off run signoff_11](doc/timing_signoff.rst), generated from the run's reports
- Hand-off views in [views/](views/), generated by `make views` from the routed layout
- [Run records](runs/)
