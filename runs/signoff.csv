name,figure,value
meter_partition,bench_latency_cycles,9
meter_partition,bench_mpps,1191
meter_partition,cell_area_um2,1568.33
meter_partition,core_area_um2,7472.42
meter_partition,die_area_um2,7852.2
meter_partition,excepted_endpoints,0
meter_partition,exceptions,2
meter_partition,hold_slack_ns,0.013477
meter_partition,period_ns,0.833
meter_partition,power_mw,50.5708
meter_partition,setup_slack_ns,0.034207
meter_partition,synth_cells,8744
meter_partition,timed_endpoints,9348
meter_partition,wire_length_um,75638.5
