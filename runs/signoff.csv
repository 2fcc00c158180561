name,figure,value
meter_partition,bench_latency_cycles,9
meter_partition,bench_mpps,1290
meter_partition,cell_area_um2,1671.31
meter_partition,core_area_um2,7429.97
meter_partition,die_area_um2,7808.58
meter_partition,excepted_endpoints,0
meter_partition,exceptions,2
meter_partition,hold_slack_ns,0.011445
meter_partition,period_ns,0.769
meter_partition,power_mw,24.3203
meter_partition,setup_slack_ns,0.036311
meter_partition,synth_cells,8110
meter_partition,timed_endpoints,9676
meter_partition,wire_length_um,79960.8
meter_partition_1024,bench_latency_cycles,9
meter_partition_1024,bench_mpps,1290
meter_partition_1024,cell_area_um2,1716.04
meter_partition_1024,core_area_um2,12278.2
meter_partition_1024,die_area_um2,12761.6
meter_partition_1024,excepted_endpoints,0
meter_partition_1024,exceptions,2
meter_partition_1024,hold_slack_ns,0.011407
meter_partition_1024,period_ns,0.769
meter_partition_1024,power_mw,33.6983
meter_partition_1024,setup_slack_ns,0.049953
meter_partition_1024,synth_cells,8615
meter_partition_1024,timed_endpoints,10672
meter_partition_1024,wire_length_um,115131
meter_partition_a1,bench_latency_cycles,9
meter_partition_a1,bench_mpps,1290
meter_partition_a1,cell_area_um2,1671.31
meter_partition_a1,core_area_um2,7429.97
meter_partition_a1,die_area_um2,7808.58
meter_partition_a1,excepted_endpoints,0
meter_partition_a1,exceptions,2
meter_partition_a1,hold_slack_ns,0.011435
meter_partition_a1,period_ns,0.769
meter_partition_a1,power_mw,24.4228
meter_partition_a1,setup_slack_ns,0.03631
meter_partition_a1,synth_cells,8321
meter_partition_a1,timed_endpoints,9676
meter_partition_a1,wire_length_um,80828.8
meter_partition_a2,bench_latency_cycles,9
meter_partition_a2,bench_mpps,1290
meter_partition_a2,cell_area_um2,1671.31
meter_partition_a2,core_area_um2,7429.97
meter_partition_a2,die_area_um2,7808.58
meter_partition_a2,excepted_endpoints,0
meter_partition_a2,exceptions,2
meter_partition_a2,hold_slack_ns,0.011434
meter_partition_a2,period_ns,0.769
meter_partition_a2,power_mw,24.4259
meter_partition_a2,setup_slack_ns,0.03631
meter_partition_a2,synth_cells,8278
meter_partition_a2,timed_endpoints,9680
meter_partition_a2,wire_length_um,81502.4
meter_top,bench_latency_cycles,9
meter_top,bench_mpps,1290
meter_top,cell_area_um2,1825.49
meter_top,core_area_um2,41985.4
meter_top,die_area_um2,43104.1
meter_top,excepted_endpoints,596
meter_top,exceptions,10
meter_top,hold_slack_ns,0.009914
meter_top,max_delays_ns,15.769
meter_top,period_ns,0.769
meter_top,power_mw,122.653
meter_top,setup_slack_ns,0.043261
meter_top,synth_cells,6639
meter_top,timed_endpoints,10654
meter_top,wire_length_um,132389
meter_top_1024,bench_latency_cycles,9
meter_top_1024,bench_mpps,1290
meter_top_1024,cell_area_um2,1789.65
meter_top_1024,core_area_um2,62715.5
meter_top_1024,die_area_um2,64038.4
meter_top_1024,excepted_endpoints,596
meter_top_1024,exceptions,10
meter_top_1024,hold_slack_ns,0.013173
meter_top_1024,max_delays_ns,15.769
meter_top_1024,period_ns,0.769
meter_top_1024,power_mw,155.017
meter_top_1024,setup_slack_ns,0.025848
meter_top_1024,synth_cells,6659
meter_top_1024,timed_endpoints,10656
meter_top_1024,wire_length_um,158901
meter_top_a1,bench_latency_cycles,9
meter_top_a1,bench_mpps,1290
meter_top_a1,cell_area_um2,1825.49
meter_top_a1,core_area_um2,41985.4
meter_top_a1,die_area_um2,43104.1
meter_top_a1,excepted_endpoints,596
meter_top_a1,exceptions,10
meter_top_a1,hold_slack_ns,0.009914
meter_top_a1,max_delays_ns,15.769
meter_top_a1,period_ns,0.769
meter_top_a1,power_mw,123.063
meter_top_a1,setup_slack_ns,0.043261
meter_top_a1,synth_cells,6639
meter_top_a1,timed_endpoints,10654
meter_top_a1,wire_length_um,132389
meter_top_a2,bench_latency_cycles,9
meter_top_a2,bench_mpps,1290
meter_top_a2,cell_area_um2,1825.49
meter_top_a2,core_area_um2,41985.4
meter_top_a2,die_area_um2,43104.1
meter_top_a2,excepted_endpoints,596
meter_top_a2,exceptions,10
meter_top_a2,hold_slack_ns,0.009914
meter_top_a2,max_delays_ns,15.769
meter_top_a2,period_ns,0.769
meter_top_a2,power_mw,123.075
meter_top_a2,setup_slack_ns,0.043261
meter_top_a2,synth_cells,6639
meter_top_a2,timed_endpoints,10654
meter_top_a2,wire_length_um,132389
