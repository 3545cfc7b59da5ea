name,figure,value
sukhona_fc,bench_lookup_latency_cycles,42
sukhona_fc,bench_mlookups_per_s,750
sukhona_fc,bench_node_loop_cycles,4
sukhona_fc,bench_workload_end_ns,3917
sukhona_fc,bench_workload_start_ns,1517
sukhona_fc,cell_area_um2,3073.33
sukhona_fc,core_area_um2,247968
sukhona_fc,die_area_um2,247968
sukhona_fc,excepted_endpoints,24
sukhona_fc,exceptions,3
sukhona_fc,hold_slack_ns,0.009031
sukhona_fc,period_ns,1
sukhona_fc,power_mw,623.025
sukhona_fc,setup_slack_ns,0.187142
sukhona_fc,synth_cells,15851
sukhona_fc,timed_endpoints,19724
sukhona_fc,wire_length_um,281664
walker,bench_lookup_latency_cycles,42
walker,bench_mlookups_per_s,750
walker,bench_node_loop_cycles,4
walker,bench_workload_end_ns,3917
walker,bench_workload_start_ns,1517
walker,cell_area_um2,2719.81
walker,core_area_um2,33199
walker,die_area_um2,33199
walker,excepted_endpoints,0
walker,exceptions,2
walker,hold_slack_ns,0.004909
walker,period_ns,1
walker,power_mw,102.418
walker,setup_slack_ns,0.000325
walker,synth_cells,12097
walker,timed_endpoints,19160
walker,wire_length_um,355916
