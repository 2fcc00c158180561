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
meter_top,bench_latency_cycles,9
meter_top,bench_mpps,1191
meter_top,cell_area_um2,1756.55
meter_top,core_area_um2,55475
meter_top,die_area_um2,56719.7
meter_top,excepted_endpoints,596
meter_top,exceptions,10
meter_top,hold_slack_ns,0.010751
meter_top,max_delays_ns,15.833
meter_top,period_ns,0.833
meter_top,power_mw,237.019
meter_top,setup_slack_ns,0.029017
meter_top,synth_cells,6548
meter_top,timed_endpoints,10384
meter_top,wire_length_um,147159
