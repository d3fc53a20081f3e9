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

The routed layout `route_8` (245.9 x 123.0 um): the twelve macros in mirrored
pairs in a short row centred on the north edge, logic in the corners beside
it, and the 2,655 interface pins along the south edge.

**Status: signed off, release 1.0 at commit `50090e3`.** In a clean
checkout of that commit, `make ci` passed (9 of 9 steps in 944 s) and
`make signoff RELEASE=1` rebuilt the layout from the sources to GDS, ECO
stage included, and ran the sign-off command with its release bars: run
`signoff_7` ends SIGNOFF PASS with 28 checks passed and no pending row, and
every project check passes. The rebuilt layout is `route_8`, byte for byte
(the routed DEF has the same SHA-256), and its figures equal those of
`signoff_6` on commit `d25a0cb`, which recorded them in `runs/signoff.csv`.
The figures below come from `signoff_7`. Its lock check had nothing to
compare in the clean checkout; in `signoff_6` the locked limits compared
equal.

## Targets and results

| target | limit | result | run | state |
|---|---|---|---|---|
| core clock, setup at SS with 5% OCV, both modes | 1.0 GHz, slack >= 0 | +32.7 ps (`func`, SS) | signoff_7 | met |
| hold at SS, TT and FF, both modes | slack >= 0 | +12.6 ps (FF, both modes) | signoff_7 | met |
| ingress throughput, full-rate workload | 64 GB/s | 64.0 GB/s | signoff_7 bench | met |
| egress throughput, full-rate workload | 64 GB/s | 64.0 GB/s | signoff_7 bench | met |
| beat to idle target | 9 cycles | 5 cycles | signoff_7 bench | met |
| static IR drop at the workload's power | 2.4% | 1.77% VDD, 1.68% VSS at 73.5 mW (estimate) | signoff_7 | met |
| static IR drop at 1.25 x peak | 3% | 2.21% VDD, 2.10% VSS at 91.9 mW (estimate) | `make ir_map` on signoff_6, whose per-instance power signoff_7 repeats exactly | met |
| SLVT share | 28% of cells | 1.3% | tests/check_vt.py, signoff_7 | met |
| utilization at the start of placement | 46% | 46.1% | tests/check_layout.py, signoff_7 | met |
| outline (frozen) | 245.92 x 122.96 um, 2:1, long edge south | 245.92 x 122.96 um | signoff_7 goals | met |
| pins | south in interface order, north for APB, clocks, resets, scan | every pin on its edge, in order and on its layer | tests/check_pin_order.py, signoff_7 | met |
| signal layers | M1 to M7 | M2 to M7 | signoff_7 routing | met |
| DRC, LVS, routing | clean | 0 violations beyond the stock markers | signoff_7 | met |
| clock-pin slew at TT | 60 ps | 29.7 ps | signoff_7 clocks | met |
| port-register skew, `func`, SS/TT/FF | plan: 30 ps | 17.2 / 15.4 / 15.9 ps | flow/scripts/clock_check.tcl, signoff_7 | met |
| scan chains | 16, `clk` chains within 1% of their mean | 15 x 1,249 or 1,250 flops on `clk`, 126 on `pclk` | tests/check_layout.py, signoff_7 | met |
| cell count | corrected plan about 43,000 (ceiling 86,000) | 42,741 synthesized | signoff_7 size | met |
| mutants, coverage | 85%, 70%, 90% | 29 of 30, 20 of 20, 100% lines and branches; 11 bench runs | signoff_7 | met |

The requirement's first estimate was about 50,000 cells. The first synthesis
gave 42,741 at NUM_DESCRIPTORS 20, the end of the accepted range nearest that
estimate, and the specification's planned size was corrected to about 43,000.

The kit's Liberty view of `fakeregfile_128x64` charges 1.345 pJ on each edge
of `rclk` and `wclk`, about 5.5 mW a macro at the workload, and sign-off
counts it: the twelve macros draw 66.4 of the workload's 73.5 mW (clock tree
3.1 mW, other cells 3.9 mW). That is more than the 2.5 mW a macro that the
requirement assigns, so the drop was judged at the larger figure. The view is
typical only and its power was not characterized, so every power and IR
figure is an estimate. The drop map at 1.25 times is `doc/ir_map.png`.

Flat timing across a hierarchy has nothing to judge, because the block is
flat. The project's own checks in `make signoff` on `route_8` all pass: layout
targets (outline, utilization, macros, pins, chains traced from `scan_in` to
`scan_out`, chain balance, layers), the pin order, the SLVT share, the
port-register skew at SS, TT and FF on extracted parasitics, the scan shift
simulation through all 16 chains of the routed netlist, the four-state reset
simulation, and the hand-off views with a new user's check of their pins and
port timing. The timing ECO stage lies on the path to sign-off and found
nothing to fix.

## What is open

Nothing stands in `signoff/pending`. These weaknesses are known and listed:

- **Mutant 28 survives.** A tracker entry's byte register clocked on the
  falling edge of `clk` cannot be seen at the ports in zero-delay simulation,
  because the entry is written with a burst's last beat and read only after
  the target's acknowledgment. Static timing of a netlist with that fault
  would see its half-cycle paths (specification, section Test plan).
- **Thin hold margin.** The minimum hold slack is +12.6 ps at FF, on a scan
  input inside the system cache's entry buffer.
- **Model checking.** The Murphi message model leaves out the system-cache
  tracker, acknowledgment errors and `cm_ready` low, and liveness was not
  proved, as the models' findings state.
- **Bench.** The accelerator model has an ordering race between processes
  that can time W differently in the two simulators; both pass. A random
  start state is exercised only by sign-off's gate-level simulation.
- **Views.** The FF Liberty model is checked for its pins but not timed
  against the netlist, and the three SPEF files hold one extraction, since
  the kit has one set of rules.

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
| `make ci` | function checks with mutants and coverage, the flow to placement with its checks, the equivalence proof of the placed netlist, the early sign-off, and the layout, Vt and model checks |
| `make bench` | every run of the testbench in Verilator |
| `make model` | the Murphi models of fence release (outside CI; needs the Debian package rumur) |
| `make final` | the flow from synthesis to the routed database and GDS |
| `make eco` | the timing ECO on the routed database |
| `make views` | the hand-off views (GDS, LEF, Liberty at SS and FF, netlist, SPEF at SS, TT and FF, SDC of both modes) and a new user's check of them |
| `make signoff` | the flow to GDS with the ECO stage, the whole sign-off run and the project's own checks: layout targets and pin order, Vt share, clock report, scan shift simulation, four-state reset simulation and the views; `RELEASE=1` runs the command's release bars, `RECORD=1` writes `runs/signoff.csv` |
| `make ir_drop`, `make ir_map` | the project's static drop analysis at a sign-off run's power (`SIGNOFF_RUN=build/signoff/NAME`), and its map at 1.25 times |
| `make power_sources` | the bump feed points of the sign-off configuration, from the floorplan |

## Documents

- [Specification](doc/specification.rst)
- [Interface description](doc/interface.rst)
- [Design review](doc/design_review.rst)
- [Integration notes](doc/integration.rst)
- [Timing of sign-off run signoff_6](doc/timing_signoff.rst), generated from the run's reports
- [Run records](runs/)
