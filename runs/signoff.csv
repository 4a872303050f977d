name,figure,value
hje-base,bench_latency_cycles,17
hje-base,bench_random_tuples_per_cycle,0.646
hje-base,bench_tuples_per_cycle,1
hje-base,cell_area_um2,6053.28
hje-base,core_area_um2,17850.1
hje-base,die_area_um2,19148.1
hje-base,excepted_endpoints,0
hje-base,exceptions,1
hje-base,hold_slack_ns,0.00419
hje-base,period_ns,0.909
hje-base,power_mw,75.5258
hje-base,setup_slack_ns,0.005486
hje-base,synth_cells,29317
hje-base,throughput_gtuples_per_s,1.10011
hje-base,timed_endpoints,40508
hje-base,wire_length_um,351265
hje-r2,bench_latency_cycles,17
hje-r2,bench_random_tuples_per_cycle,0.646
hje-r2,bench_tuples_per_cycle,1
hje-r2,cell_area_um2,6036.51
hje-r2,core_area_um2,16705.9
hje-r2,die_area_um2,17993.5
hje-r2,excepted_endpoints,0
hje-r2,exceptions,1
hje-r2,hold_slack_ns,0.003411
hje-r2,period_ns,0.909
hje-r2,power_mw,75.5738
hje-r2,setup_slack_ns,0.00597
hje-r2,synth_cells,29317
hje-r2,throughput_gtuples_per_s,1.10011
hje-r2,timed_endpoints,40508
hje-r2,wire_length_um,353610
