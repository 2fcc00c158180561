name,figure,value
meter_partition,bench_latency_cycles,9
meter_partition,bench_mpps,1191
meter_partition,cell_area_um2,1587.75
meter_partition,core_area_um2,7472.42
meter_partition,die_area_um2,7852.2
meter_partition,excepted_endpoints,0
meter_partition,exceptions,2
meter_partition,hold_slack_ns,0.013914
meter_partition,period_ns,0.833
meter_partition,power_mw,51.2047
meter_partition,setup_slack_ns,0.027064
meter_partition,synth_cells,8744
meter_partition,timed_endpoints,9348
meter_partition,wire_length_um,76747.2
meter_partition_a1,bench_latency_cycles,9
meter_partition_a1,bench_mpps,1191
meter_partition_a1,cell_area_um2,1587.75
meter_partition_a1,core_area_um2,7472.42
meter_partition_a1,die_area_um2,7852.2
meter_partition_a1,excepted_endpoints,0
meter_partition_a1,exceptions,2
meter_partition_a1,hold_slack_ns,0.012451
meter_partition_a1,period_ns,0.833
meter_partition_a1,power_mw,51.2898
meter_partition_a1,setup_slack_ns,0.016476
meter_partition_a1,synth_cells,8630
meter_partition_a1,timed_endpoints,9348
meter_partition_a1,wire_length_um,77742.8
meter_top,bench_latency_cycles,9
meter_top,bench_mpps,1191
meter_top,cell_area_um2,1738.04
meter_top,core_area_um2,55475
meter_top,die_area_um2,56719.7
meter_top,excepted_endpoints,596
meter_top,exceptions,10
meter_top,hold_slack_ns,0.006597
meter_top,max_delays_ns,15.833
meter_top,period_ns,0.833
meter_top,power_mw,240.089
meter_top,setup_slack_ns,0.05897
meter_top,synth_cells,6548
meter_top,timed_endpoints,10384
meter_top,wire_length_um,146844
meter_top_a1,bench_latency_cycles,9
meter_top_a1,bench_mpps,1191
meter_top_a1,cell_area_um2,1738.04
meter_top_a1,core_area_um2,55475
meter_top_a1,die_area_um2,56719.7
meter_top_a1,excepted_endpoints,596
meter_top_a1,exceptions,10
meter_top_a1,hold_slack_ns,0.006597
meter_top_a1,max_delays_ns,15.833
meter_top_a1,period_ns,0.833
meter_top_a1,power_mw,240.431
meter_top_a1,setup_slack_ns,0.05897
meter_top_a1,synth_cells,6548
meter_top_a1,timed_endpoints,10384
meter_top_a1,wire_length_um,146844
