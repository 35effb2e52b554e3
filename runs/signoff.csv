name,figure,value
vallenar_lsu,bench_byte_store_drain_per_cycle,1
vallenar_lsu,bench_cycles,3109
vallenar_lsu,bench_different_row_loads_per_cycle,0.988
vallenar_lsu,bench_hit_accesses_per_cycle,3
vallenar_lsu,bench_load_hit_latency_cycles,6
vallenar_lsu,bench_shared_row_accesses_per_cycle,3
vallenar_lsu,bench_starved_drain_stores_per_cycle,0.297
vallenar_lsu,cell_area_um2,23924.7
vallenar_lsu,core_area_um2,106833
vallenar_lsu,die_area_um2,106833
vallenar_lsu,die_aspect,2
vallenar_lsu,excepted_endpoints,880
vallenar_lsu,exceptions,8
vallenar_lsu,hold_slack_ns,0.002873
vallenar_lsu,max_delays_ns,0.8
vallenar_lsu,period_ns,0.8333
vallenar_lsu,power_mw,76.8248
vallenar_lsu,setup_slack_ns,0.02257
vallenar_lsu,synth_cells,138240
vallenar_lsu,timed_endpoints,122548
vallenar_lsu,wire_length_um,2.57078e+06
vallenar_lsu_eco,bench_byte_store_drain_per_cycle,1
vallenar_lsu_eco,bench_cycles,3109
vallenar_lsu_eco,bench_different_row_loads_per_cycle,0.985
vallenar_lsu_eco,bench_hit_accesses_per_cycle,3
vallenar_lsu_eco,bench_load_hit_latency_cycles,6
vallenar_lsu_eco,bench_shared_row_accesses_per_cycle,3
vallenar_lsu_eco,bench_starved_drain_stores_per_cycle,0.297
vallenar_lsu_eco,cell_area_um2,24025.2
vallenar_lsu_eco,core_area_um2,106833
vallenar_lsu_eco,die_area_um2,106833
vallenar_lsu_eco,die_aspect,2
vallenar_lsu_eco,excepted_endpoints,880
vallenar_lsu_eco,exceptions,8
vallenar_lsu_eco,hold_slack_ns,0.007953
vallenar_lsu_eco,max_delays_ns,0.8
vallenar_lsu_eco,period_ns,0.8333
vallenar_lsu_eco,power_mw,150.174
vallenar_lsu_eco,setup_slack_ns,0.013114
vallenar_lsu_eco,synth_cells,136604
vallenar_lsu_eco,timed_endpoints,118064
vallenar_lsu_eco,wire_length_um,2.55267e+06
