name,figure,value
cowlitz_asr,bench_clk_period_ns,0.832
cowlitz_asr,bench_egress_gbps,76.92
cowlitz_asr,bench_idle_latency_cycles,5
cowlitz_asr,bench_ingress_gbps,76.92
cowlitz_asr,bench_workload_from_ns,16821.8
cowlitz_asr,bench_workload_to_ns,19483.4
cowlitz_asr,cell_area_um2,11083.7
cowlitz_asr,core_area_um2,28105
cowlitz_asr,die_area_um2,30238.3
cowlitz_asr,excepted_endpoints,9986
cowlitz_asr,exceptions,10
cowlitz_asr,hold_slack_ns,0.012114
cowlitz_asr,max_delays_ns,5.832
cowlitz_asr,period_ns,0.832
cowlitz_asr,power_mw,110.043
cowlitz_asr,setup_slack_ns,0.031555
cowlitz_asr,synth_cells,43118
cowlitz_asr,timed_endpoints,83202
cowlitz_asr,wire_length_um,608205
cowlitz_asr_rf64,bench_clk_period_ns,0.832
cowlitz_asr_rf64,bench_egress_gbps,76.92
cowlitz_asr_rf64,bench_idle_latency_cycles,5
cowlitz_asr_rf64,bench_ingress_gbps,76.92
cowlitz_asr_rf64,bench_workload_from_ns,16821.8
cowlitz_asr_rf64,bench_workload_to_ns,19483.4
cowlitz_asr_rf64,cell_area_um2,11457.5
cowlitz_asr_rf64,core_area_um2,33536.3
cowlitz_asr_rf64,die_area_um2,35783.5
cowlitz_asr_rf64,excepted_endpoints,10015
cowlitz_asr_rf64,exceptions,10
cowlitz_asr_rf64,hold_slack_ns,0.012459
cowlitz_asr_rf64,max_delays_ns,5.832
cowlitz_asr_rf64,period_ns,0.832
cowlitz_asr_rf64,power_mw,115.226
cowlitz_asr_rf64,setup_slack_ns,0.029283
cowlitz_asr_rf64,synth_cells,44270
cowlitz_asr_rf64,timed_endpoints,85216
cowlitz_asr_rf64,wire_length_um,679805
