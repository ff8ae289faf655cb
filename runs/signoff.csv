name,figure,value
rnc,bench_hit_latency_cycles,6
rnc,bench_hit_nodes_per_cycle,3.18
rnc,bench_workload_end_ns,2199.2
rnc,bench_workload_start_ns,1259.3
rnc,cell_area_um2,8904.57
rnc,core_area_um2,220581
rnc,die_area_um2,220581
rnc,excepted_endpoints,25562
rnc,exceptions,11
rnc,hold_slack_ns,0.009373
rnc,max_delays_ns,12.222
rnc,period_ns,1.111
rnc,power_mw,261.361
rnc,setup_slack_ns,0.020192
rnc,synth_cells,31569
rnc,timed_endpoints,60665
rnc,wire_length_um,1.90453e+06
rnc_bank,bench_hit_latency_cycles,6
rnc_bank,bench_hit_nodes_per_cycle,3.18
rnc_bank,bench_workload_end_ns,2199.2
rnc_bank,bench_workload_start_ns,1259.3
rnc_bank,cell_area_um2,2887.69
rnc_bank,core_area_um2,10366.6
rnc_bank,die_area_um2,10524.2
rnc_bank,excepted_endpoints,0
rnc_bank,exceptions,3
rnc_bank,hold_slack_ns,0.001549
rnc_bank,period_ns,1.111
rnc_bank,power_mw,30.2954
rnc_bank,setup_slack_ns,0.007649
rnc_bank,synth_cells,12917
rnc_bank,timed_endpoints,23744
rnc_bank,wire_length_um,128114
