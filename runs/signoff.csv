name,figure,value
sukhona_fc,bench_lookup_latency_cycles,42
sukhona_fc,bench_mlookups_per_s,750
sukhona_fc,bench_node_loop_cycles,4
sukhona_fc,bench_rule_write_gap_cycles,4
sukhona_fc,bench_rule_write_hold_cycles,4
sukhona_fc,bench_workload_end_ns,3917
sukhona_fc,bench_workload_start_ns,1517
sukhona_fc,cell_area_um2,3101.71
sukhona_fc,core_area_um2,247847
sukhona_fc,die_area_um2,247968
sukhona_fc,excepted_endpoints,24
sukhona_fc,exceptions,2
sukhona_fc,hold_slack_ns,0.010016
sukhona_fc,period_ns,1
sukhona_fc,power_mw,623.033
sukhona_fc,setup_slack_ns,0.146338
sukhona_fc,synth_cells,15894
sukhona_fc,timed_endpoints,24130
sukhona_fc,wire_length_um,290168
sukhona_fc_1100,bench_lookup_latency_cycles,42
sukhona_fc_1100,bench_mlookups_per_s,750
sukhona_fc_1100,bench_mlookups_per_s_masked,625
sukhona_fc_1100,bench_node_loop_cycles,4
sukhona_fc_1100,bench_rule_write_gap_cycles,4
sukhona_fc_1100,bench_rule_write_hold_cycles,4
sukhona_fc_1100,bench_workload_end_ns,3560.6
sukhona_fc_1100,bench_workload_start_ns,1379
sukhona_fc_1100,cell_area_um2,3331.87
sukhona_fc_1100,core_area_um2,247847
sukhona_fc_1100,die_area_um2,247968
sukhona_fc_1100,excepted_endpoints,24
sukhona_fc_1100,exceptions,2
sukhona_fc_1100,hold_slack_ns,0.009679
sukhona_fc_1100,mlookups_per_s_1100,825
sukhona_fc_1100,mlookups_per_s_masked_1100,687.5
sukhona_fc_1100,period_ns,0.909
sukhona_fc_1100,power_mw,689.137
sukhona_fc_1100,setup_slack_ns,0.130652
sukhona_fc_1100,synth_cells,15937
sukhona_fc_1100,timed_endpoints,24604
sukhona_fc_1100,wire_length_um,293753
sukhona_fc_1100_eco,bench_lookup_latency_cycles,42
sukhona_fc_1100_eco,bench_mlookups_per_s,750
sukhona_fc_1100_eco,bench_mlookups_per_s_masked,625
sukhona_fc_1100_eco,bench_node_loop_cycles,4
sukhona_fc_1100_eco,bench_rule_write_gap_cycles,4
sukhona_fc_1100_eco,bench_rule_write_hold_cycles,4
sukhona_fc_1100_eco,bench_workload_end_ns,3560.6
sukhona_fc_1100_eco,bench_workload_start_ns,1379
sukhona_fc_1100_eco,cell_area_um2,3331.87
sukhona_fc_1100_eco,core_area_um2,247847
sukhona_fc_1100_eco,die_area_um2,247968
sukhona_fc_1100_eco,excepted_endpoints,24
sukhona_fc_1100_eco,exceptions,2
sukhona_fc_1100_eco,hold_slack_ns,0.009679
sukhona_fc_1100_eco,mlookups_per_s_1100,825
sukhona_fc_1100_eco,mlookups_per_s_masked_1100,687.5
sukhona_fc_1100_eco,period_ns,0.909
sukhona_fc_1100_eco,power_mw,689.144
sukhona_fc_1100_eco,setup_slack_ns,0.026869
sukhona_fc_1100_eco,synth_cells,15996
sukhona_fc_1100_eco,timed_endpoints,24604
sukhona_fc_1100_eco,wire_length_um,294947
sukhona_fc_eco,bench_lookup_latency_cycles,42
sukhona_fc_eco,bench_mlookups_per_s,750
sukhona_fc_eco,bench_mlookups_per_s_masked,625
sukhona_fc_eco,bench_node_loop_cycles,4
sukhona_fc_eco,bench_rule_write_gap_cycles,4
sukhona_fc_eco,bench_rule_write_hold_cycles,4
sukhona_fc_eco,bench_workload_end_ns,3917
sukhona_fc_eco,bench_workload_start_ns,1517
sukhona_fc_eco,cell_area_um2,3110.44
sukhona_fc_eco,core_area_um2,247847
sukhona_fc_eco,die_area_um2,247968
sukhona_fc_eco,excepted_endpoints,24
sukhona_fc_eco,exceptions,2
sukhona_fc_eco,hold_slack_ns,0.010036
sukhona_fc_eco,period_ns,1
sukhona_fc_eco,power_mw,623.034
sukhona_fc_eco,setup_slack_ns,0.140495
sukhona_fc_eco,synth_cells,15952
sukhona_fc_eco,timed_endpoints,24160
sukhona_fc_eco,wire_length_um,292136
walker,bench_lookup_latency_cycles,42
walker,bench_mlookups_per_s,750
walker,bench_node_loop_cycles,4
walker,bench_rule_write_gap_cycles,4
walker,bench_rule_write_hold_cycles,4
walker,bench_workload_end_ns,3917
walker,bench_workload_start_ns,1517
walker,cell_area_um2,2794.21
walker,core_area_um2,33199
walker,die_area_um2,33199
walker,excepted_endpoints,0
walker,exceptions,1
walker,hold_slack_ns,0.012505
walker,period_ns,1
walker,power_mw,102.399
walker,setup_slack_ns,0.049158
walker,synth_cells,12166
walker,timed_endpoints,22757
walker,wire_length_um,357205
walker_1100,bench_lookup_latency_cycles,42
walker_1100,bench_mlookups_per_s,750
walker_1100,bench_mlookups_per_s_masked,625
walker_1100,bench_node_loop_cycles,4
walker_1100,bench_rule_write_gap_cycles,4
walker_1100,bench_rule_write_hold_cycles,4
walker_1100,bench_workload_end_ns,3560.6
walker_1100,bench_workload_start_ns,1379
walker_1100,cell_area_um2,3013.04
walker_1100,core_area_um2,33199
walker_1100,die_area_um2,33199
walker_1100,excepted_endpoints,0
walker_1100,exceptions,1
walker_1100,hold_slack_ns,0.014044
walker_1100,period_ns,0.909
walker_1100,power_mw,113.21
walker_1100,setup_slack_ns,0.0597
walker_1100,synth_cells,12653
walker_1100,timed_endpoints,23009
walker_1100,wire_length_um,394044
