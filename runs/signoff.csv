name,figure,value
arras_gfu,bench_latency_cycles,7
arras_gfu,bench_ops_per_kcycle,1000
arras_gfu,bench_workload_end_ns,7147.8
arras_gfu,bench_workload_start_ns,3372.8
arras_gfu,cell_area_um2,8302.99
arras_gfu,core_area_um2,58219.7
arras_gfu,die_area_um2,59296.2
arras_gfu,excepted_endpoints,0
arras_gfu,exceptions,2
arras_gfu,hold_slack_ns,0.002803
arras_gfu,period_ns,0.9434
arras_gfu,power_mw,139.582
arras_gfu,setup_slack_ns,0.036488
arras_gfu,synth_cells,48336
arras_gfu,timed_endpoints,34182
arras_gfu,wire_length_um,1.03344e+06
