stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,run,commit_or_note
placement,-46.3,-85.5,-2.4,0.0987,,,trial_1,"completion cluster as port stand-ins; scan_en and test_mode budgeted on clk alone; no chains"
placement,21.4,0.0,-5.7,0.0988,,13503,trial_2,"as trial_1 with scan_en and test_mode budgeted on each clock in the flow; no chains"
placement,5.8,0.0,-5.7,0.0991,,13469,trial_2_derate,"as trial_2 with a 5% derate figure in synthesis; not kept"
placement,65.3,0.0,-6.0,0.0987,,13166,first_full,"whole RTL, top's completion-cluster wiring adapted to the units' ports; no chains"
synthesis,,,,,,,synth_16,"NUM_DESCRIPTORS 16: 41,819 cells, 18,572 flops"
synthesis,,,,,,,synth_20,"NUM_DESCRIPTORS 20: 42,793 cells, 18,872 flops; kept, nearest 50,000 within 12 to 20"
global_route,20.4,0.0,-8.6,1660,,,route_1,"no regions; overflow in the first gcell row along the south pins; stopped"
global_route,,,,32808,,,route_2,"ingress and egress units boxed under their pins; read bus congestion over the whole die; stopped"
global_route,,,,354,,,route_3,"port-net cells held in 15 um bands under their pins; 4 gcells over in the derated band; macro clocks tapped below clock gates, 8,283 hold cells; stopped"
global_route,24.3,0.0,15.0,125,,,route_4,"band derating cut to 5 um, layer adjustment 0.15, macro taps above the gates, macro pins aligned to M3 and M5; 0 gcells over in the band; routed"
routed,24.3,0.0,15.0,76,0,11022,route_5,"first detailed route: 0 router violations in about 4 minutes; sign-off run signoff_1"
routed,35.6,0.0,11.6,76,0,11022,route_6,"reset bypass removed, core state kept through the APB reset, scan inputs buffered; sign-off run signoff_2 (slack from sign-off)"
routed,32.5,0.0,7.9,85,0,11170,route_7,"reset ports anchored in the flow constraints, skew bound passed to the tree builder; sign-off run signoff_3, SIGNOFF OPEN on static drop (slack from sign-off)"
routed,32.5,0.0,7.9,85,0,11170,route_7,"sign-off run signoff_4 on the final commit with the eleventh bench run: SIGNOFF OPEN, 28 checks passed, static drop open"
routed,32.5,0.0,7.9,85,0,11170,route_7,"sign-off run signoff_5 with the corrected limits (macro power from the kit's view alone): static drop 2.49% VDD (open), 2.04% VSS at 73.3 mW"
routed,,,,,0,,drop_1,"macro row short and centred (8.64 um channels); sign-off power and ir only: 1.65% VDD, 1.55% VSS at 73.5 mW; a full run failed crossings at two synchronizer first stages"
routed,42.0,0.0,-0.74,,0,11116,drop_2,"as drop_1 with synchronizer first stages kept ahead of a flop of their own branch; full sign-off: crossings pass, 1.67% VDD, 1.55% VSS, hold -0.74 ps at FF on two macro inputs"
routed,32.7,0.0,12.6,,0,11285,route_8,"short centred macro row, first stages kept in branch, port registers balanced in the tree; ECO found nothing; sign-off run signoff_6 on d25a0cb: SIGNOFF PASS, 1.77% VDD, 1.68% VSS at 73.5 mW, port skew 17.2 ps (slack from sign-off)"
routed,32.7,0.0,12.6,,0,11285,route_8,"release 1.0 (50090e3) from a clean checkout: make ci 9 of 9 in 944 s; make signoff RELEASE=1, sign-off run signoff_7: SIGNOFF PASS, 28 checks, every project check passed, routed DEF identical to route_8"
routed,40.2,0.0,11.6,,0,11227,route_9,"route_8 flow with 55 spare-cell clusters locked before repair; make signoff RECORD=1, sign-off run signoff_9 on 0f41d81: SIGNOFF PASS (30 checks), committed views equal the rebuild, 3 project faults caught, 1.65% VDD, 1.55% VSS at 73.7 mW, port skew 17.9 ps"
routed,40.2,0.0,11.6,,0,11227,route_9,"release 1.1 (06b215c) from a clean checkout: make ci 10 of 10 in 841 s; make signoff RELEASE=1, sign-off run signoff_10: SIGNOFF PASS, 30 checks, rebuilt views equal, 3 faults caught, every project check passed, routed DEF identical to route_9"
routed,40.2,0.0,11.6,,0,11227,credits_12,"release 1.2 patch: route_9 with stash credits 12 on four spares of cluster 30, 10 nets rerouted, masks M2-M7 and V1-V6; make signoff RECORD=1, sign-off run signoff_11 on b8919d0: SIGNOFF PASS (31 checks), frozen 11 of 11, equiv and rtl proved, 4 project faults caught, 1.65% VDD, 1.55% VSS at 73.7 mW, port skew 17.9 ps"
routed,40.2,0.0,11.6,,0,11227,credits_12,"release 1.2 (353a70b) from a clean checkout: make ci 11 of 11 in 1084 s; make signoff RELEASE=1, sign-off run signoff_12: SIGNOFF PASS, 31 checks, frozen 11 of 11, rebuilt views equal, 4 faults caught, every project check passed, DEF, GDS and views identical to the working build"
placement,33.9,0.0,2.1,,,,route_10,"release 1.3 trial: chains ordered by clock-gate branch on the 1.2 RTL; 442 lockup latches (floor 433, 1.2: 1,932), chain hops 43,104 um (1.2: 60,531); ideal clocks, before hold repair; shift setup +190.4 ps, hold +33.3 slow, +2.1 fast"
global_route,30.3,0.0,,67,,,route_10,"67 gcell edges one track over the derated capacity, none short of tracks; tree of 19,183 clk sinks and 2,108 buffers (1.1/1.2: 20,664 and 2,218); routed with 0 router violations; sign-off run signoff_13 stopped: netlist named a cell and a net scan_en_inverted"
routed,39.6,0.0,12.6,67,0,10831,route_11,"route_10 with the inverted scan-enable net renamed; sign-off run signoff_14 (own --out): every design check passed, power 73.30 mW (6.86 without macros), scan wire 138,567 um (+2.9%); project check failed: clk port-register skew 31.4 ps at SS (limit 30)"
global_route,22.0,0.0,15.0,68,,,route_12,"port-register pass of the tree repeated until it moves nothing; port registers 357.2 to 369.8 ps at the tree step; router's timer at global route: shift setup +183.2, hold +34.6 slow, +15.1 fast"
routed,31.8,0.0,12.4,68,0,10816,route_12,"release 1.3 layout; make signoff RECORD=1, sign-off run signoff_15 on the tree committed as f634f3f: SIGNOFF PASS (31 checks), frozen 4 of 4 against credits_12, goals met (6.875 mW without macros, 10,815.6 um2), 4 faults caught; 442 latches, scan wire 138,367 um (+2.8%), port skew 16.4 ps, 1.98% VDD, 1.69% VSS at 73.3 mW"
routed,31.8,0.0,12.4,68,0,10816,route_12,"release 1.3 (f7035d8) from a clean checkout beside the locked limits: .ci/run (make ci) 11 of 11 in 1,147 s; make signoff RELEASE=1, sign-off run signoff_17: SIGNOFF PASS, 32 checks with lock and record, frozen 4 of 4, goals and 4 faults passed, every project check passed; DEF, GDS, SPEF and views identical to the working build (an earlier clean checkout without the lock beside it gave signoff_16, PASS with lock not applicable)"
placement,-73.6,,,,,,measure_1,"release 1.3 RTL and flow at 833 ps (speed grade measurement); ideal clocks, st_valid the worst; shift has no path under +25 ps; SLVT 6.0% of 49,919 cells"
global_route,-12.5,-47.0,9.9,73,,,measure_1,"release 1.3 RTL at 833 ps with the tree and its repair: m_axi_awready into the W data gate -12.5 ps, stash port registers away from their pins, strobe count in FAx1 +4.0, hold rules into the match gate +4.4; hold +31.6 slow"
global_route,-23.4,-450.0,10.3,75,,,trial_p1,"FAx1 left out, AW skid, match, memory AW and completion registers through enables, wide port gates split in eight: split gates as early as one, not kept"
global_route,-47.8,-47248.9,1.4,171,,,trial_p2,"wide memory and system-cache port registers through enables behind a FIFO-opened gate: readies in front of 577 multiplexers, not kept"
global_route,-21.1,-1947.5,-3.4,69,,,trial_p3,"FAx1 out, match register through an enable, late-enable gates moved below a buffer after the port-register pass: stash outputs late, not kept"
global_route,18.5,0.0,14.4,103,,,trial_p4,"as p3 with the gate moves ahead of the port-register pass and output registers in the port bands; kept as the plan"
routed,10.5,0.0,1.6,101,0,,route_13,"trial_p4 at 832 ps routed (router's timer, flow extraction): reset-gated st_valid +10.5, hold +1.6 at FF; port registers held at their own median about 60 ps after the mean of all registers"
routed,,,,91,245,,route_14a,"route_13 with the APB request raised in the setup phase: 245 router violations on M6 and V6 over the macro row; stopped"
routed,19.2,0.0,12.3,79,0,,route_14,"port-register pass aimed at the mean of all registers, gate pass at 30 ps with undo, macro clock buffers on the straps, ECO to +25/+10 (per-corner extraction); sign-off port skew 59.9 ps on a deep port register (limit 41.6), project skew 42.9 ps at SS"
routed,,,,94,225,,route_15,"route_14 with 60 ps of slew below a moved gate: 225 router violations over the macro row; stopped"
routed,20.4,0.0,9.9,6,0,,route_16,"frozen core and die, write and tile-table pin cells banded under their channels, two-row M5-to-M8 stacks: 6 gcells over at global route; reset-gated outputs +20.4 ps, hold +9.9 ps at FF (per-corner extraction)"
global_route,,,,4,,,route_17,"core reset synchronizer held inside the stash band: one gcell over in the south band, stopped"
routed,21.2,0.0,13.4,3,0,,route_18,"reset synchronizer held north of the stash bands, ECO hold at +12: m_axi_awready into the W data gate +21.2 ps, hold +13.4 ps at FF, port skew 13.5/9.6/9.6 ps (per-corner extraction)"
routed,,,,7,0,,route_19,"route_18 with 80 ps of slew below a moved gate: the wide memory and system-cache gates still kept, not kept"
global_route,,,,3,,,route_20,"release 1.4 layout at 832 ps: route_18's flow from a clean build; 3 congested gcells at global route, none over the macro row or in the south band (route_12: 68)"
routed,24.1,0.0,12.7,3,0,11054,route_20,"release 1.4 layout; make signoff RECORD=1, sign-off run signoff_19: SIGNOFF PASS (31 checks), frozen 4 of 4 against release 1.3, goals met (period 0.832 ns, 1.000 beats a cycle in and out), 4 faults caught; 439 latches, port skew 13.5/9.6/9.6 ps, 2.26% VDD, 2.13% VSS at 87.9 mW; the project's views check failed on three shift-mode input rows (a path into an unread model pin), and after its correction every model is within 5.9 ps"
routed,,,,,,,route_20,"sign-off power run of route_20 with the bench and the constraints at 1.0 ns (scratch configuration, not a release run): 74.161 mW, 7.649 mW without the macros (release 1.3: 73.316 and 6.875 mW)"
routed,24.1,0.0,12.7,3,0,11054,route_20,"release 1.4 (ab109b2) from clean checkouts beside the locked limits: .ci/run (make ci) 12 of 12 in 1,266 s; make signoff RELEASE=1, sign-off run signoff_21: SIGNOFF PASS, 32 checks with lock and record, every project check passed; DEF, GDS, SPEF and views identical to the working build (signoff_20 on the same commit gave no verdict: the build cache's disk filled)"
global_route,-39.3,-199.1,,141,,,rf64_columns,"derivative, the plan's arrangement: staging banks stacked as columns in mirrored pairs, tile table in the north-east corner; ICGx1 bank gates; tile-table loop +69.9 ps, gate enables +34.8 ps"
global_route,8.3,0.0,,199,,,rf64_west,"derivative, tile table in the north-west corner and the staging columns towards the east; ICGx1 bank gates; tile-table loop +75.4 ps, gate enables +38.3 ps"
global_route,-5.1,-5.1,,32,,,rf64_row,"derivative, each staging memory's banks as one pair, ten pairs in one row on the north edge, tile table under its east end; ICGx1 bank gates; tile-table loop +55.3 ps, gate enables +38.8 ps; taken"
routed,-1.4,,8.6,,0,,rf64_route_1,"derivative, row arrangement with ICGx1 bank gates: an ICGx1 took about 150 ps to a bank's rclk, the gates hung near the tree's root and the flow's scan_en budget into their test enable missed by 4.0 ps; the timing ECO stopped (flow extraction, both corners)"
routed,9.3,0.0,12.1,35,0,,rf64_route_2,"derivative with ICGx5 bank gates and 40 spare clusters; sign-off run rf64_signoff_1: every check passed but record; the spare check then failed (0.96% of cell area, a cell 34.3 um from a cluster), so the clusters follow the macro row"
routed,16.5,0.0,12.0,14,0,11485,rf64_route_3,"derivative release layout: 60 spare clusters; make DESIGN=rf64 signoff RECORD=1, sign-off run rf64_signoff_2: SIGNOFF PASS (31 checks), frozen ports and pin order 0 changes against release 1.4, goals met (25.943 mW, outline, 0.832 ns, 76.92 GB/s), 4 faults caught; 438 latches, port skew 18.8/15.3/17.0 ps, 0.60% VDD, 0.42% VSS at 25.9 mW; tile-table loop +58.1 ps"
routed,16.5,0.0,12.0,14,0,11485,rf64_gate_sizes,"derivative trial: the tree's gate pass offered ICGx6p67DC and ICGx8DC for a gate moved below its buffer; the W data gate met the slew limit with the larger gate but its enable fell from -18.8 to -29.1 ps before repair, so the move was undone and the routed DEF equals rf64_route_3's (4d2e3769...); the setting was not kept"
routed,24.1,0.0,12.7,3,0,11054,route_20,"release 1.5 base (5c64c77) from a clean checkout beside the locked limits: make signoff RELEASE=1, sign-off run signoff_24: SIGNOFF PASS, 32 checks with lock and record, frozen 28 of 28 against release 1.4; DEF, GDS and SPEF of release 1.4.1; .ci/run (make ci) on 3d66c73: 14 of 14 beside the derivative's 6 of 6 in 1,661 s"
routed,16.5,0.0,12.0,14,0,11485,rf64_route_3,"release 1.5 derivative (5c64c77) from the same clean checkout: sign-off run rf64_signoff_3: SIGNOFF PASS, 32 checks with lock and record, frozen 2 of 2, goals 14 of 14, faults 4 of 4; DEF, GDS and SPEF equal to the working build's; every project check passed"
routed,24.1,0.0,12.7,3,0,11054,window_base_1_5,"release 1.5's base layout route_20 signed off for power and drop alone (signoff run --only power,ir) in the workload's full-rate window: 109.990 mW, drop 2.41% VDD (over 2.4) at the macro of data slice 8, 2.29% VSS"
routed,16.5,0.0,12.0,14,0,11485,window_rf64_1_5,"release 1.5's derivative layout rf64_route_3, the same check: 115.446 mW, drop 2.90% VDD (over 2.4) at bank 0 of data slice 0, the row's west end, 2.09% VSS"
routed,3.4,,19.6,,,,rf64_swap,"derivative trial with macro M5 straps, VDD-rich M9 in the west and the west pair's bank 1 at the row's end: the timing ECO stage found 7,436 endpoints under +25 ps and left 7,638 at +3.4 ps on the flow's extraction; not signed off, not taken"
routed,24.7,0.0,13.9,10,0,11185,route_21,"release 1.5.1 base: six M5 strap pairs over each macro, a port-register leaf delayed by the ECO stage; make signoff RECORD=1, sign-off run signoff_25: SIGNOFF PASS (31 checks), frozen 4 of 4 against release 1.4; 110.684 mW in the window, 1.87% VDD, 1.88% VSS; port skew 23.9/19.6/18.0 ps"
routed,18.2,0.0,13.7,35,0,11486,rf64_route_4,"release 1.5.1 derivative: the macro straps and M9 VDD, VDD, VSS over the core's west 59.6 um; sign-off run rf64_signoff_4 (every check but record), then make DESIGN=rf64 signoff RECORD=1, sign-off run rf64_signoff_5; 114.880 mW in the window (goal 116.21), 2.21% VDD, 1.60% VSS; tile-table loop +75.8 ps"
routed,24.7,0.0,13.9,10,0,11185,route_21,"release 1.5.1 base (147b98c) from a clean checkout beside the locked files: make signoff RELEASE=1, sign-off run signoff_26: SIGNOFF PASS, 32 checks with lock and record, frozen 4 of 4 against release 1.4; DEF, GDS and hand-off SPEF equal to the working build's; .ci/run (make ci) on 147b98c: 14 of 14 beside the derivative's 6 of 6 in 1,433 s"
routed,18.2,0.0,13.7,35,0,11486,rf64_route_4,"release 1.5.1 derivative (147b98c) from the same clean checkout: sign-off run rf64_signoff_6: SIGNOFF PASS, 32 checks with lock and record, frozen 2 of 2, goals 14 of 14 (power 114.880 mW against 116.21), faults 4 of 4; DEF, GDS and hand-off SPEF equal to the working build's; every project check passed"
routed,25.6,0.0,13.3,0,4237,,so_pre_v6_base,"first release 1.6 base layout (gate clones, second port-register pass, M7 core straps, port buffers in their bands): sign-off FAIL on DRC alone, 4,237 V6 spacing faults in the M7 straps' via arrays; 109.906 mW, 1.92% drop; not kept"
routed,26.8,0.0,13.2,2,4590,,so_pre_v6_rf64,"first release 1.6 derivative layout, the same: sign-off FAIL on DRC alone, 4,590 V6 spacing faults; 115.283 mW, 2.16% drop; not kept"
routed,29.4,0.0,12.5,2,0,,so_rf64_skew44,"release 1.6 derivative before the ECO's port-path step: sign-off FAIL on clocks alone, the chain 1 head u_staging_buffer.staged_meta[32] 44.1 ps after the mean (bound 41.6); not kept"
routed,31.6,0.0,12.1,2,0,11084,route_22,"release 1.6 base: make signoff_design RECORD=1, sign-off run signoff_27: SIGNOFF PASS (31 checks), frozen 4 of 4 against release 1.4; 110.043 mW in the window, 1.91% VDD, 1.80% VSS; tree-step port skew 24.0/17.8/15.1 ps, no early leaf at the ECO"
routed,29.3,0.0,12.5,2,0,11457,rf64_route_5,"release 1.6 derivative: make DESIGN=rf64 signoff_design RECORD=1, sign-off run rf64_signoff_7: SIGNOFF PASS (31 checks); 115.226 mW in the window (goal 115.54 from signoff_27), 2.15% VDD, 1.59% VSS; tile-table loop +50.7 ps"
routed,31.6,0.0,12.1,2,0,11084,route_22,"release 1.6 base (fe265af) from a clean checkout beside the locked files: make signoff RELEASE=1, sign-off run signoff_28: SIGNOFF PASS, 32 checks with lock and record, frozen 4 of 4 against release 1.4, goals 13 of 13, faults 6 of 6, record 21 of 21; DEF, GDS and hand-off SPEF equal to the working build's; .ci/run (make ci) on d4ffd81: 14 of 14 beside the derivative's 6 of 6 in 1,526 s"
routed,29.3,0.0,12.5,2,0,11457,rf64_route_5,"release 1.6 derivative (fe265af) from the same clean checkout: sign-off run rf64_signoff_8: SIGNOFF PASS, 32 checks with lock and record, frozen 2 of 2, goals 14 of 14 (power 115.226 mW against 115.54), faults 4 of 4, record 21 of 21; DEF, GDS and hand-off SPEF equal to the working build's; every project check passed"
routed,24.7,0.0,11.6,1,0,,so_1_7_timing,"release 1.7 base, first layout with the W-ready repair (ECO target +27 ps): sign-off timing checks only; setup +24.7 ps at SS on the memory data gate's copy u_icg_clone_5 from m_axi_awready, where the ECO's own view read +27.2 ps; shift crossings and exceptions failed on false paths for scan_en; not kept"
routed,32.1,0.0,12.6,0,0,,so_1_7_timing_rf64,"release 1.7 derivative, first layout: sign-off timing checks only, the same two scan_en failures; not kept"
routed,,,,1,,,so_1_7_b,"release 1.7 base, ECO target +30 ps, scan_en bounds named through the input pins on its net: sign-off FAIL on crossings (2,343 unlisted in shift) and exceptions (the two bounds matched no path); project checks failed the views (shift scan-input setup model 77.3 ps above the netlist) and the clock report (clk port registers 31.1 ps at SS, after the ECO delayed the memory data gate and ten copies); not kept"
routed,,,,0,,,so_1_7_b_rf64,"release 1.7 derivative, the same constraints: sign-off FAIL on crossings and exceptions, views check 130.7 ps off; not kept"
routed,,,,1,,,so_1_7_c,"release 1.7 base, ECO gate delays held inside the port-register window (ECO view +25.9 ps, ten ends under +30): the sign-off run was killed by the machine's memory limit; its clock report passed at 26.1 ps; not kept"
routed,,,,0,,,so_1_7_c_rf64,"release 1.7 derivative, scan_en bounded from the port: sign-off FAIL on crossings alone (the shift entry for scan_en matched nothing, since the crossing search holds scan_en at 0); not kept"
routed,28.3,0.0,12.8,1,0,,eco_trial_leaves,"release 1.7 base in a trial build: ECO with gate delays and the leaf step after them (14 leaves raised, window 27.7 ps in its view); sign-off parasitics and slack +28.3 ps setup, +12.8 ps hold; clock report 28.6 / 21.0 / 17.1 ps; taken as commit 4726a0e"
routed,28.3,0.0,12.8,1,0,10910,route_23,"release 1.7 base (7d2c50c): make signoff_design RECORD=1, sign-off run signoff_29: SIGNOFF PASS (31 checks), frozen 4 of 4 against release 1.4, every project check passed; 109.379 mW in the window, 1.91% VDD, 1.79% VSS; clk port registers 28.6 / 21.0 / 17.1 ps; scan_en setup +2,332.1 ps, hold +25.8 ps"
routed,33.7,0.0,12.6,0,0,11371,rf64_route_6,"release 1.7 derivative (7d2c50c): make DESIGN=rf64 signoff_design RECORD=1, sign-off run rf64_signoff_9: SIGNOFF PASS (31 checks), frozen 2 of 2, every project check passed; 114.975 mW in the window (goal 115.54); tile-table loop +73.0 ps; scan_en setup +2,287.8 ps, hold +20.9 ps"
routed,28.3,0.0,12.8,1,0,10910,route_23,"release 1.7 base (9758533) from a clean checkout beside the locked files: make signoff RELEASE=1, sign-off run signoff_30: SIGNOFF PASS, 32 checks with lock and record, frozen 4 of 4 against release 1.4, goals 13 of 13, faults 6 of 6, record 21 of 21; DEF, GDS and hand-off SPEF equal to the working build's; .ci/run (make ci) on 9758533: 14 of 14 beside the derivative's 6 of 6 in 1,642 s"
routed,33.7,0.0,12.6,0,0,11371,rf64_route_6,"release 1.7 derivative (9758533) from the same clean checkout: sign-off run rf64_signoff_10: SIGNOFF PASS, 32 checks with lock and record, frozen 2 of 2, goals 14 of 14 (power 114.97 mW against 115.54), faults 4 of 4, record 21 of 21; DEF, GDS and hand-off SPEF equal to the working build's; every project check passed"
routed,,,,,,,power_trial_vt_bound,"release 1.7.1 derivative, bound trial on rf64_signoff_9's database with the sign-off's window activity: every SLVT logic cell to LVT, timing not looked at, 114.975 to about 114.81 mW (internal 0.08 mW, leakage 0.08 mW); then every LVT cell but registers, latches and gates (clock buffers too) to RVT as well, about 114.4 mW; not a layout"
routed,,,,,,,power_trial_router,"release 1.7.1 derivative, trial session on rf64_route_6: the router's own power recovery (repair_timing -recover_power 100, same-footprint cells only, -setup_margin 30) changed no cell; not taken"
routed,,,,,,,power_trial_45,"release 1.7.1 derivative, trial session on rf64_route_6: threshold-voltage swaps by setup slack, each kept where the cell's paths keep 45 ps: 8,602 cells, router's timer +34.2 ps setup and +12.6 ps hold before and after; the sign-off's window activity on rf64_signoff_9's database with the same swaps read 114.975 to 114.761 mW; taken as commit a9ff698"
routed,33.7,0.0,12.6,0,0,11371,so_1_7_1_a_rf64,"release 1.7.1 derivative, rf64_route_7 (49838c4): make DESIGN=rf64 signoff_design RECORD=1: sign-off FAIL on goals alone, the pending row of power_mw standing with nothing failing under it (114.761 mW against 114.84 mW); every project check passed; not kept"
routed,20.0,,12.6,,,,power_guard_20,"release 1.7.1 derivative: the power recovery stage on rf64_route_6 with POWER_ECO_SLACK = 20 (under the ECO's +30 ps target): 9,702 swaps left 490 ends under +30 ps (router's timer +20.0 ps) and the stage failed on its own check, as it must; not kept"
routed,33.7,0.0,12.6,0,0,11371,rf64_route_7,"release 1.7.1 derivative (60153d6): rf64_route_6 after the power recovery stage; make DESIGN=rf64 signoff_design RECORD=1, sign-off run rf64_signoff_11: SIGNOFF PASS (31 checks), frozen 2 of 2, every project check passed; 114.761 mW in the window (goal 114.84 mW, 1.05 x signoff_29); shift +48.2 ps; tile-table loop +46.9 ps; scan_en setup +2,178.6 ps, hold +41.8 ps; SLVT 1.4%"
routed,28.3,0.0,12.8,1,0,10910,route_23,"release 1.7.1 base (06bd97f) from a clean checkout beside the locked files: make signoff RELEASE=1, sign-off run signoff_31: SIGNOFF PASS, 32 checks with lock and record, frozen 4 of 4 against release 1.4, goals 13 of 13, faults 6 of 6, record 21 of 21; DEF, GDS and hand-off SPEF equal to release 1.7's; .ci/run (make ci) on 06bd97f: 14 of 14 beside the derivative's 6 of 6 in 1,752 s"
routed,33.7,0.0,12.6,0,0,11371,rf64_route_7,"release 1.7.1 derivative (06bd97f) from the same clean checkout: sign-off run rf64_signoff_12: SIGNOFF PASS, 32 checks with lock and record, frozen 2 of 2, goals 14 of 14 (power 114.76 mW against 114.84), faults 4 of 4, record 21 of 21; DEF, GDS and hand-off SPEF equal to the working build's; every project check passed; make signoff 5,449 s for both designs"
