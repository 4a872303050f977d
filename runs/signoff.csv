name,figure,value
hje-base,bench_latency_cycles,17
hje-base,bench_random_tuples_per_cycle,0.646
hje-base,bench_tuples_per_cycle,1
hje-base,cell_area_um2,6096.57
hje-base,core_area_um2,17504.4
hje-base,die_area_um2,18784.6
hje-base,excepted_endpoints,0
hje-base,exceptions,1
hje-base,hold_slack_ns,0.004357
hje-base,period_ns,0.909
hje-base,power_mw,75.5511
hje-base,setup_slack_ns,0.005204
hje-base,synth_cells,29317
hje-base,throughput_gtuples_per_s,1.10011
hje-base,timed_endpoints,40652
hje-base,wire_length_um,353995
hje-r2,bench_latency_cycles,17
hje-r2,bench_random_tuples_per_cycle,0.646
hje-r2,bench_tuples_per_cycle,1
hje-r2,cell_area_um2,6097.55
hje-r2,core_area_um2,16382.3
hje-r2,die_area_um2,17660.4
hje-r2,excepted_endpoints,0
hje-r2,exceptions,1
hje-r2,hold_slack_ns,0.004053
hje-r2,period_ns,0.909
hje-r2,power_mw,75.6791
hje-r2,setup_slack_ns,0.009045
hje-r2,synth_cells,29317
hje-r2,throughput_gtuples_per_s,1.10011
hje-r2,timed_endpoints,40652
hje-r2,wire_length_um,361415
