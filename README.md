# Cowlitz-ASR

Cowlitz-ASR is the accelerator output stash router of an AI inference SoC, a flat ASAP7 block (`cowlitz_asr`).
It steers 512-bit AXI4 write bursts from one accelerator cluster, by a table of 20 address-range descriptors, to a
cache stash port, a system-cache write port or an AXI4 write master to memory. Twelve `fakeregfile_128x64` macros
hold a 128-beat staging buffer (ten) and count the written and acknowledged bytes of 128 tiles (two), and a tile's
64-bit completion message leaves only after every burst accepted before it has been acknowledged. Since release 1.4
the core is signed off at 1.2 GHz at SS (0.63 V, 100 C), which also serves the 1.0 GHz bin. Descriptors are
programmed over APB3 at 100 MHz. The derivative `cowlitz_asr_rf64`, for an SoC that offers only the register file
`fakeregfile_64x64`, replaces each macro by two 64-entry banks behind clock gates of their own (24 banks, 48 gates),
and is laid out on its own outline and signed off as a design of its own.

![Routed layout route_23 of the base, release 1.7](doc/layout.png)

The base's routed layout `route_23` of release 1.7 (245.9 x 123.0 um): twelve macros in mirrored pairs in a short row
centred on the north edge, logic in the corners beside it, the 2,655 interface pins along the south edge, and
55 clusters of spare cells, all unused, spread over the standard-cell area.

## Status

| | base `cowlitz_asr`, release 1.7.1 (release 1.7's layout) | derivative `cowlitz_asr_rf64`, release 1.7.1 |
|---|---|---|
| commit | `06bd97f`, local tag `release-1.7.1` | `06bd97f`, local tag `release-1.7.1` |
| layout | `route_23` | `rf64_route_7` (`rf64_route_6` after the power recovery stage) |
| working sign-off run, source of the figures below | `signoff_29` (release 1.7), SIGNOFF PASS | `rf64_signoff_11`, SIGNOFF PASS |
| release sign-off run, clean checkout of the commit | `signoff_31`, SIGNOFF PASS, 32 checks | `rf64_signoff_12`, SIGNOFF PASS, 32 checks |
| `make ci`, clean checkout of the commit | 14 of 14 steps | 6 of 6 steps |

The figures below are those of the working runs, recorded in `runs/signoff.csv`: the base's made on commit `7d2c50c`,
whose code, constraints and flow `06bd97f` keeps ([Release 1.7](runs/release_1_7.rst)), the derivative's on commit
`60153d6`, whose code, constraints and flow `06bd97f` keeps ([Release 1.7.1](runs/release_1_7_1.rst)). The release runs
gave the same layouts and figures.

## Targets and results

Timing is at 832 ps, and the testbench runs at 832 ps in both designs. Power
and drop are taken in the full-rate window of the workload run (beats 400 to
3,600), where every memory is written and read every cycle.

| target | limit | base, release 1.7 (`signoff_29`) | derivative, release 1.7.1 (`rf64_signoff_11`) | state |
|---|---|---|---|---|
| core clock, setup at SS with 5% OCV, `func` | 1.2 GHz (833.3 ps), slack >= 0, kept at +25 ps | +28.3 ps at 832 ps (`st_ack_error` into `ack_error`) | +33.7 ps at 832 ps (`m_axi_awready` into the W data gate) | met, over +25 in both |
| testbench clock | the period timed, at most 833.3 ps | 832 ps, made exactly and measured | 832 ps | met |
| setup at SS, `shift` | slack >= 0 | +122.5 ps (a crossing under its 832 ps bound) | +48.2 ps (a crossing under its 832 ps bound) | met |
| `scan_en` at every scan-enable and test-enable pin, `shift` | slack >= 0 at 5 ns, 2.0 ns outside | setup +2,332.1 ps, hold +25.8 ps (`make scan_enable_timing`) | setup +2,178.6 ps, hold +41.8 ps | met |
| hold at SS, TT and FF, `func` and `shift` | slack >= +10 ps | `func` +13.9 / +13.6 / +12.8 ps, `shift` +13.9 / +13.6 / +12.9 ps | `func` +31.0 / +20.6 / +12.6 ps, `shift` +31.0 / +20.6 / +12.6 ps | met |
| tile-table loop at SS (derivative plan) | kept at +25 ps | - | +46.9 ps (`flow/scripts/bank_paths.tcl` on the sign-off parasitics) | met |
| throughput in and out, full-rate workload | 76.8 GB/s (one beat a cycle at 1.2 GHz) | 76.92 GB/s in and out at 832 ps | 76.92 GB/s | met |
| beat to idle target | 9 cycles | 5 cycles | 5 cycles | met |
| W beats with `s_axi_bready` low | every beat taken reaches an idle target within 9 cycles | W held back while five responses wait (`test=backpressure`, last phase) | the same bench | met |
| stash credits | 12 | 12 (bench, credit hold at the 13th beat) | 12 (the same bench) | met |
| port-register skew, `func`, SS/TT/FF | 30 ps (sign-off: 41.6 ps from the mean) | 28.6 / 21.0 / 17.1 ps (sign-off 25.0 ps) | 16.0 / 15.0 / 15.7 ps (sign-off 24.0 ps) | met |
| clock-pin slew at TT | 60 ps | 57.3 ps | 34.7 ps | met |
| power in the full-rate window | 1% over release 1.5.1; derivative 1.05 x the base's of the same release, 114.84 mW | 109.379 mW (macros 81.616), estimate | 114.761 mW (banks 81.420), 1.049 x the base, after the power recovery stage, estimate | met (What is open) |
| static IR drop in the window | 2.4% | 1.91% VDD, 1.79% VSS at 109.4 mW (estimate) | 2.15% VDD, 1.49% VSS at 114.8 mW (estimate) | met |
| static IR drop at 1.25 x peak | 3% | 2.39% VDD, 2.24% VSS at 136.7 mW (`make ir_map`, estimate) | 2.67% VDD, 1.86% VSS at 143.5 mW (`make ir_map`, estimate) | met |
| memory accesses in the window | every memory written and read every cycle | 1.000 writes and reads a cycle, each macro | 1.000 a memory: staging bank 0 0.667, bank 1 0.333; tile table 0.492 and 0.508 (`make memory_activity`) | met |
| global route | no congested gcell | 1 (one horizontal edge one track over) | 0 | open (base) |
| lockup latches | at most 600 | 436 | 438 | met |
| SLVT share | 28% of cells | 4.4% | 1.4% | met |
| scan chains | 16, `clk` chains within 1% of their mean, traced and shifted | 15 of 1,238 to 1,260 flops (0.93%), 126 on `pclk`; traced and shifted | 15 chains within 0.98%, 126 on `pclk`; traced and shifted | met |
| frozen | outline, ports, pins and pin order against release 1.4 (derivative: ports and pin order) | 0 changes in each of 4 items | 0 changes in each of 2 | met |
| spare cells | every logic cell within 25 um of a cluster, tied, unused | 1,210 in 55 clusters, farthest cell 18.2 um | 1,320 in 60 clusters, farthest cell 16.3 um | met |
| outline (frozen), signal layers | base 245.92 x 122.96 um; derivative 267.52 x 133.76 um, 46% at the start of placement; M1 to M7 | as frozen; M2 to M7 | as frozen (46.2%); M2 to M7 | met |
| DRC, LVS, routing | clean | 0 violations beyond the stock markers (the deck on 65 of 325 windows) | 0 violations beyond the stock markers (76 of 378 windows) | met |
| equivalence | layout equal to the RTL | proved | proved | met |
| gate-level simulation | every bench run on both netlists | 24 of 24 at 832 ps | 24 of 24 at 832 ps | met |
| bench in two simulators | the same handshake cycles | 12 of 12 runs equal (`make bench_compare`) | the base's bench | met |
| memory wrapper alone | every read and every macro clock edge checked, four planted faults caught | - | `make wrapper_test` in CI, the four planted faults failing | met |
| mutants, coverage | 85%, 70%, 90% | 29 of 30, 100% lines and branches | 29 of 30, 100% lines and branches | met (What is open) |
| hand-off views | every model within 10 ps of the netlist | rebuilt; LEF unchanged; 9 of 9 rebuilt equal; within 4.0 ps | rebuilt from `rf64_route_7`; LEF unchanged; 9 of 9 rebuilt equal; within 4.7 ps | met |

## What is open

No pending row stands. These items are open or known to be weak, and [Cowlitz-ASR open items](doc/open_items.rst)
gives each one's cause, figures and what was tried:

- Global route leaves 1 congested gcell in the base (0 in the derivative); detailed routing is clean.
- Setup meets +25 ps only after the timing ECO stage, which delays a few clock-gate and register clock pins and raises
  the leaves of early port registers on the routed layout; its timer reads port paths up to 2.5 ps above the sign-off's,
  so it repairs to +30 ps.
- The base's clock-pin slew is 57.3 ps at TT, near the 60 ps limit, at the memory address gate's registers.
- The derivative meets its power goal, 114.84 mW (1.05 times the base's 109.379 mW), at 114.761 mW, 0.08 mW under it,
  only through the power recovery stage, which gives 8,602 logic cells a higher threshold voltage and spends setup slack
  down to +45 ps on their paths: the worst `shift` path is now a crossing at +48.2 ps and the tile-table loop +46.9 ps.
  It stays above the plan's 86 to 92 mW.
- Hold is thin at FF (+12.8 and +12.6 ps). The wrapper test changes data and address bits 6:1 only at the falling edge.
- Sign-off counts 29 of 30 mutants in both designs. The survivor (number 27 in the base, 28 in the derivative) inverts the
  clock of one tracker entry's byte gate, the fault that `make edge_check` kills as a planted fault of sign-off.
- Some checks are partial: races in the bench models other than the accelerator's, the GDS (SHA-256 only), SPEF (one
  extraction), DRC (65 of 325 and 76 of 378 windows) and the message models (no liveness proof).
- Power and drop are estimates, since the register file's Liberty view is typical only.
- The locked limits of a third design, `cowlitz_asr_dense`, are copied in; nothing has asked for that design yet.
- The release 1.2 metal-only patch (`make metal_eco`, `make release_1_2_checks`) is outside CI and the sign-off, since
  no later layout needs it; it ran last in CI at commit `fe265af` (release 1.6).

## Building and testing

The project needs the sign-off command `signoff` (only a run that ends SIGNOFF PASS is signed off), the OpenROAD flow scripts in `$FLOW_HOME`, OpenROAD, Verilator and Python 3.
The synthesis, place-and-route, simulation and equivalence programs, and the step each one runs, are listed in [Tools](tools/README.rst).
Generated files go to `build/`, the derivative's to `build/rf64`. The test command, which `.ci/run` calls, is `make ci`.
Every command is described in [Cowlitz-ASR build and flow commands](doc/build.rst).

```
make ci                   # checks of both designs: bench, flow to placement, equivalence, early sign-off, layout
make bench                # every testbench run in Verilator
make views                # hand-off views from the routed layout, and their check
make signoff RELEASE=1    # both designs: full flow, views, sign-off with the release bars, project checks
make DESIGN=rf64 bench    # any target for the derivative
```

## Documents

- [Cowlitz-ASR specification](doc/specification.rst), with the derivative's layout in section Derivative with 64-entry register files
- [Cowlitz-ASR interface](doc/interface.rst)
- [Cowlitz-ASR integration notes](doc/integration.rst), timing and drop of the base's release 1.7 (run `signoff_29`) and the derivative's release 1.7.1 (run `rf64_signoff_11`)
- [Cowlitz-ASR design review](doc/design_review.rst)
- [Cowlitz-ASR releases](doc/releases.rst), each release with its sign-off run
- [Cowlitz-ASR open items](doc/open_items.rst), release 1.7.1 from runs `signoff_29` and `rf64_signoff_11`
- [Cowlitz-ASR build and flow commands](doc/build.rst)
- [Timing of sign-off run signoff_29](doc/timing_signoff.rst), the base of release 1.7, generated from the run's reports
- [Timing of sign-off run rf64_signoff_11](doc/timing_signoff_rf64.rst), the derivative of release 1.7.1, generated from the run's reports
- [Release 1.7.1](runs/release_1_7_1.rst), the derivative's power recovery, from run `rf64_signoff_11` and the release runs;
  [Release 1.7](runs/release_1_7.rst), from runs `signoff_29` and `rf64_signoff_9` and the release runs
- [Run records](runs/), with every run in `runs/runs.csv` and the figures of `signoff_29` and `rf64_signoff_11` in `runs/signoff.csv`
- Hand-off views in [views/](views/) and [views/rf64/](views/rf64/), written by `make views` from `route_23` and `rf64_route_7`
