name,figure,value
arras_gfu,bench_latency_cycles,7
arras_gfu,bench_ops_per_kcycle,1000
arras_gfu,bench_workload_end_ns,7147.8
arras_gfu,bench_workload_start_ns,3372.8
arras_gfu,cell_area_um2,8232.74
arras_gfu,core_area_um2,58219.7
arras_gfu,die_area_um2,59296.2
arras_gfu,excepted_endpoints,0
arras_gfu,exceptions,2
arras_gfu,hold_slack_ns,0.002028
arras_gfu,period_ns,0.9434
arras_gfu,power_mw,139.556
arras_gfu,setup_slack_ns,0.055881
arras_gfu,synth_cells,48284
arras_gfu,timed_endpoints,34182
arras_gfu,wire_length_um,1.03313e+06
arras_gfu_b0,bench_latency_cycles,7
arras_gfu_b0,bench_ops_per_kcycle,1000
arras_gfu_b0,bench_workload_end_ns,7147.8
arras_gfu_b0,bench_workload_start_ns,3372.8
arras_gfu_b0,cell_area_um2,8339.13
arras_gfu_b0,core_area_um2,50921.7
arras_gfu_b0,die_area_um2,51915.3
arras_gfu_b0,excepted_endpoints,0
arras_gfu_b0,exceptions,2
arras_gfu_b0,hold_slack_ns,0.005575
arras_gfu_b0,period_ns,0.9434
arras_gfu_b0,power_mw,139.773
arras_gfu_b0,setup_slack_ns,0.064437
arras_gfu_b0,synth_cells,48284
arras_gfu_b0,timed_endpoints,34182
arras_gfu_b0,wire_length_um,1.04898e+06
arras_gfu_b0_eco1,bench_latency_cycles,7
arras_gfu_b0_eco1,bench_ops_per_kcycle,1000
arras_gfu_b0_eco1,bench_workload_end_ns,7147.8
arras_gfu_b0_eco1,bench_workload_start_ns,3372.8
arras_gfu_b0_eco1,cell_area_um2,8340.56
arras_gfu_b0_eco1,core_area_um2,50921.7
arras_gfu_b0_eco1,die_area_um2,51915.3
arras_gfu_b0_eco1,excepted_endpoints,0
arras_gfu_b0_eco1,exceptions,2
arras_gfu_b0_eco1,hold_slack_ns,0.005598
arras_gfu_b0_eco1,period_ns,0.9434
arras_gfu_b0_eco1,power_mw,139.776
arras_gfu_b0_eco1,setup_slack_ns,0.063701
arras_gfu_b0_eco1,synth_cells,48377
arras_gfu_b0_eco1,timed_endpoints,34182
arras_gfu_b0_eco1,wire_length_um,1.04919e+06
arras_gfu_b0_eco2,bench_latency_cycles,7
arras_gfu_b0_eco2,bench_ops_per_kcycle,1000
arras_gfu_b0_eco2,bench_workload_end_ns,7147.8
arras_gfu_b0_eco2,bench_workload_start_ns,3372.8
arras_gfu_b0_eco2,cell_area_um2,8340.56
arras_gfu_b0_eco2,core_area_um2,50921.7
arras_gfu_b0_eco2,die_area_um2,51915.3
arras_gfu_b0_eco2,excepted_endpoints,0
arras_gfu_b0_eco2,exceptions,2
arras_gfu_b0_eco2,hold_slack_ns,0.005598
arras_gfu_b0_eco2,period_ns,0.9434
arras_gfu_b0_eco2,power_mw,139.776
arras_gfu_b0_eco2,setup_slack_ns,0.048849
arras_gfu_b0_eco2,synth_cells,48740
arras_gfu_b0_eco2,timed_endpoints,34182
arras_gfu_b0_eco2,wire_length_um,1.04933e+06
arras_gfu_b0_fast,bench_latency_cycles,7
arras_gfu_b0_fast,bench_ops_per_kcycle,1000
arras_gfu_b0_fast,bench_workload_end_ns,6314.9
arras_gfu_b0_fast,bench_workload_start_ns,2979.8
arras_gfu_b0_fast,cell_area_um2,8475.98
arras_gfu_b0_fast,core_area_um2,50921.7
arras_gfu_b0_fast,die_area_um2,51915.3
arras_gfu_b0_fast,excepted_endpoints,0
arras_gfu_b0_fast,exceptions,2
arras_gfu_b0_fast,hold_slack_ns,0.003535
arras_gfu_b0_fast,period_ns,0.8333
arras_gfu_b0_fast,power_mw,158.016
arras_gfu_b0_fast,setup_slack_ns,0.02385
arras_gfu_b0_fast,synth_cells,49326
arras_gfu_b0_fast,timed_endpoints,34182
arras_gfu_b0_fast,wire_length_um,1.03281e+06
