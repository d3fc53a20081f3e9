name,figure,value
cowlitz_asr,bench_clk_period_ns,0.832
cowlitz_asr,bench_egress_gbps,76.92
cowlitz_asr,bench_idle_latency_cycles,5
cowlitz_asr,bench_ingress_gbps,76.92
cowlitz_asr,bench_workload_from_ns,16821.8
cowlitz_asr,bench_workload_to_ns,19483.4
cowlitz_asr,cell_area_um2,10909.9
cowlitz_asr,core_area_um2,28105
cowlitz_asr,die_area_um2,30238.3
cowlitz_asr,excepted_endpoints,68006
cowlitz_asr,exceptions,11
cowlitz_asr,hold_slack_ns,0.012784
cowlitz_asr,max_delays_ns,5.832
cowlitz_asr,period_ns,0.832
cowlitz_asr,power_mw,109.379
cowlitz_asr,setup_slack_ns,0.028326
cowlitz_asr,synth_cells,43330
cowlitz_asr,timed_endpoints,102539
cowlitz_asr,wire_length_um,605278
cowlitz_asr_rf64,bench_clk_period_ns,0.832
cowlitz_asr_rf64,bench_egress_gbps,76.92
cowlitz_asr_rf64,bench_idle_latency_cycles,5
cowlitz_asr_rf64,bench_ingress_gbps,76.92
cowlitz_asr_rf64,bench_workload_from_ns,16821.8
cowlitz_asr_rf64,bench_workload_to_ns,19483.4
cowlitz_asr_rf64,cell_area_um2,11370.7
cowlitz_asr_rf64,core_area_um2,33536.3
cowlitz_asr_rf64,die_area_um2,35783.5
cowlitz_asr_rf64,excepted_endpoints,68188
cowlitz_asr_rf64,exceptions,11
cowlitz_asr_rf64,hold_slack_ns,0.012559
cowlitz_asr_rf64,max_delays_ns,5.832
cowlitz_asr_rf64,period_ns,0.832
cowlitz_asr_rf64,power_mw,114.761
cowlitz_asr_rf64,setup_slack_ns,0.033711
cowlitz_asr_rf64,synth_cells,44323
cowlitz_asr_rf64,timed_endpoints,104561
cowlitz_asr_rf64,wire_length_um,678757
