name,figure,value
rnc,bench_hit_latency_cycles,6
rnc,bench_hit_nodes_per_cycle,3.18
rnc,bench_workload_end_ns,2199.2
rnc,bench_workload_start_ns,1259.3
rnc,cell_area_um2,8861.9
rnc,core_area_um2,220581
rnc,die_area_um2,220581
rnc,excepted_endpoints,25530
rnc,exceptions,11
rnc,hold_slack_ns,0.009562
rnc,max_delays_ns,12.222
rnc,period_ns,1.111
rnc,power_mw,261.168
rnc,setup_slack_ns,0.040156
rnc,synth_cells,31615
rnc,timed_endpoints,60665
rnc,wire_length_um,1.9038e+06
rnc_bank,bench_hit_latency_cycles,6
rnc_bank,bench_hit_nodes_per_cycle,3.18
rnc_bank,bench_workload_end_ns,2199.2
rnc_bank,bench_workload_start_ns,1259.3
rnc_bank,cell_area_um2,2896.71
rnc_bank,core_area_um2,10366.6
rnc_bank,die_area_um2,10524.2
rnc_bank,excepted_endpoints,0
rnc_bank,exceptions,3
rnc_bank,hold_slack_ns,0.002984
rnc_bank,period_ns,1.111
rnc_bank,power_mw,30.3056
rnc_bank,setup_slack_ns,0.020999
rnc_bank,synth_cells,12922
rnc_bank,timed_endpoints,23744
rnc_bank,wire_length_um,131791
