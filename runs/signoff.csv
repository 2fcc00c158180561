name,figure,value
meter_partition,bench_latency_cycles,9
meter_partition,bench_mpps,1191
meter_partition,cell_area_um2,1632.55
meter_partition,core_area_um2,7429.97
meter_partition,die_area_um2,7808.58
meter_partition,excepted_endpoints,0
meter_partition,exceptions,2
meter_partition,hold_slack_ns,0.012877
meter_partition,period_ns,0.833
meter_partition,power_mw,23.2725
meter_partition,setup_slack_ns,0.045027
meter_partition,synth_cells,8335
meter_partition,timed_endpoints,9672
meter_partition,wire_length_um,77294.8
meter_partition_a1,bench_latency_cycles,9
meter_partition_a1,bench_mpps,1191
meter_partition_a1,cell_area_um2,1632.55
meter_partition_a1,core_area_um2,7429.97
meter_partition_a1,die_area_um2,7808.58
meter_partition_a1,excepted_endpoints,0
meter_partition_a1,exceptions,2
meter_partition_a1,hold_slack_ns,0.009176
meter_partition_a1,period_ns,0.833
meter_partition_a1,power_mw,23.3551
meter_partition_a1,setup_slack_ns,0.020886
meter_partition_a1,synth_cells,8076
meter_partition_a1,timed_endpoints,9672
meter_partition_a1,wire_length_um,78361.3
meter_top,bench_latency_cycles,9
meter_top,bench_mpps,1191
meter_top,cell_area_um2,1769.5
meter_top,core_area_um2,55209.4
meter_top,die_area_um2,56449.5
meter_top,excepted_endpoints,596
meter_top,exceptions,10
meter_top,hold_slack_ns,0.011556
meter_top,max_delays_ns,15.833
meter_top,period_ns,0.833
meter_top,power_mw,117.149
meter_top,setup_slack_ns,0.057329
meter_top,synth_cells,6595
meter_top,timed_endpoints,10598
meter_top,wire_length_um,147052
meter_top_a1,bench_latency_cycles,9
meter_top_a1,bench_mpps,1191
meter_top_a1,cell_area_um2,1769.5
meter_top_a1,core_area_um2,55209.4
meter_top_a1,die_area_um2,56449.5
meter_top_a1,excepted_endpoints,596
meter_top_a1,exceptions,10
meter_top_a1,hold_slack_ns,0.011556
meter_top_a1,max_delays_ns,15.833
meter_top_a1,period_ns,0.833
meter_top_a1,power_mw,117.482
meter_top_a1,setup_slack_ns,0.057329
meter_top_a1,synth_cells,6595
meter_top_a1,timed_endpoints,10598
meter_top_a1,wire_length_um,147052
