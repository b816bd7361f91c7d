name,figure,value
capelin_uoc,bench_hit_latency_cycles,7
capelin_uoc,bench_hit_ops_per_cycle,6
capelin_uoc,bench_hit_window_end_ns,3137.9
capelin_uoc,bench_hit_window_start_ns,1726.7
capelin_uoc,bench_passthrough_latency_cycles,3
capelin_uoc,cell_area_um2,7110.53
capelin_uoc,core_area_um2,32516.3
capelin_uoc,die_area_um2,34138.3
capelin_uoc,excepted_endpoints,0
capelin_uoc,exceptions,1
capelin_uoc,hold_slack_ns,0.004963
capelin_uoc,period_ns,1.176
capelin_uoc,power_mw,61.0325
capelin_uoc,setup_slack_ns,0.023005
capelin_uoc,synth_cells,46006
capelin_uoc,timed_endpoints,35470
capelin_uoc,wire_length_um,600822
capelin_uoc_eco_metal,bench_hit_latency_cycles,7
capelin_uoc_eco_metal,bench_hit_ops_per_cycle,6
capelin_uoc_eco_metal,bench_hit_window_end_ns,3137.9
capelin_uoc_eco_metal,bench_hit_window_start_ns,1726.7
capelin_uoc_eco_metal,bench_passthrough_latency_cycles,3
capelin_uoc_eco_metal,cell_area_um2,7110.53
capelin_uoc_eco_metal,core_area_um2,32516.3
capelin_uoc_eco_metal,die_area_um2,34138.3
capelin_uoc_eco_metal,excepted_endpoints,0
capelin_uoc_eco_metal,exceptions,1
capelin_uoc_eco_metal,hold_slack_ns,0.004957
capelin_uoc_eco_metal,period_ns,1.176
capelin_uoc_eco_metal,power_mw,61.0324
capelin_uoc_eco_metal,setup_slack_ns,0.023
capelin_uoc_eco_metal,synth_cells,46006
capelin_uoc_eco_metal,timed_endpoints,35472
capelin_uoc_eco_metal,wire_length_um,600828
