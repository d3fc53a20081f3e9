name,figure,value
cowlitz_asr,bench_egress_gbps,64
cowlitz_asr,bench_idle_latency_cycles,5
cowlitz_asr,bench_ingress_gbps,64
cowlitz_asr,cell_area_um2,10815.6
cowlitz_asr,core_area_um2,28105
cowlitz_asr,die_area_um2,30238.3
cowlitz_asr,excepted_endpoints,9966
cowlitz_asr,exceptions,10
cowlitz_asr,hold_slack_ns,0.012353
cowlitz_asr,max_delays_ns,6
cowlitz_asr,period_ns,1
cowlitz_asr,power_less_macro_mw,6.87459
cowlitz_asr,power_mw,73.3163
cowlitz_asr,setup_slack_ns,0.031837
cowlitz_asr,synth_cells,42798
cowlitz_asr,timed_endpoints,83168
cowlitz_asr,wire_length_um,615047
