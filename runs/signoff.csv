name,figure,value
hje-base,bench_latency_cycles,17
hje-base,bench_random_tuples_per_cycle,0.646
hje-base,bench_tuples_per_cycle,1
hje-base,cell_area_um2,6107.45
hje-base,core_area_um2,17504.4
hje-base,die_area_um2,18784.6
hje-base,excepted_endpoints,0
hje-base,exceptions,1
hje-base,hold_slack_ns,0.003297
hje-base,period_ns,0.909
hje-base,power_mw,75.5791
hje-base,setup_slack_ns,0.007256
hje-base,synth_cells,29739
hje-base,throughput_gtuples_per_s,1.10011
hje-base,timed_endpoints,40652
hje-base,wire_length_um,367305
hje-r2,bench_latency_cycles,17
hje-r2,bench_random_tuples_per_cycle,0.646
hje-r2,bench_tuples_per_cycle,1
hje-r2,cell_area_um2,6080.21
hje-r2,core_area_um2,16382.3
hje-r2,die_area_um2,17660.4
hje-r2,excepted_endpoints,0
hje-r2,exceptions,1
hje-r2,hold_slack_ns,0.003174
hje-r2,period_ns,0.909
hje-r2,power_mw,75.639
hje-r2,setup_slack_ns,0.006615
hje-r2,synth_cells,29739
hje-r2,throughput_gtuples_per_s,1.10011
hje-r2,timed_endpoints,40652
hje-r2,wire_length_um,369079
