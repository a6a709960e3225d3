name,figure,value
rtu_tile,bench_cycles,2632
rtu_tile,bench_fill_fraction,0.015625
rtu_tile,bench_lanes,16
rtu_tile,bench_latency_cycles,12
rtu_tile,bench_pairs_per_cycle,15.75
rtu_tile,cell_area_um2,4098.8
rtu_tile,core_area_um2,6414.03
rtu_tile,die_area_um2,6414.03
rtu_tile,excepted_endpoints,0
rtu_tile,exceptions,2
rtu_tile,hold_slack_ns,0.008441
rtu_tile,period_ns,0.909
rtu_tile,power_mw,17.0003
rtu_tile,setup_slack_ns,0.014322
rtu_tile,synth_cells,27567
rtu_tile,timed_endpoints,12302
rtu_tile,wire_length_um,122643
rtu_top,bench_cycles,2632
rtu_top,bench_fill_fraction,0.015625
rtu_top,bench_lanes,16
rtu_top,bench_latency_cycles,12
rtu_top,bench_pairs_per_cycle,15.75
rtu_top,cell_area_um2,5661.66
rtu_top,core_area_um2,124101
rtu_top,die_area_um2,124101
rtu_top,excepted_endpoints,1198
rtu_top,exceptions,10
rtu_top,hold_slack_ns,0.002097
rtu_top,lane_throughput,1
rtu_top,latency_spread_cycles,0
rtu_top,max_delays_ns,5.909
rtu_top,period_ns,0.909
rtu_top,power_mw,304.758
rtu_top,setup_slack_ns,0.00274
rtu_top,synth_cells,17439
rtu_top,timed_endpoints,41942
rtu_top,wire_length_um,400119
rtu_top-eco,bench_cycles,2632
rtu_top-eco,bench_fill_fraction,0.015625
rtu_top-eco,bench_lanes,16
rtu_top-eco,bench_latency_cycles,12
rtu_top-eco,bench_pairs_per_cycle,15.75
rtu_top-eco,cell_area_um2,5522.85
rtu_top-eco,core_area_um2,124101
rtu_top-eco,die_area_um2,124101
rtu_top-eco,excepted_endpoints,1198
rtu_top-eco,exceptions,10
rtu_top-eco,hold_slack_ns,0.010128
rtu_top-eco,lane_throughput,1
rtu_top-eco,latency_spread_cycles,0
rtu_top-eco,max_delays_ns,5.909
rtu_top-eco,period_ns,0.909
rtu_top-eco,power_mw,303.454
rtu_top-eco,setup_slack_ns,0.015643
rtu_top-eco,synth_cells,17439
rtu_top-eco,timed_endpoints,41942
rtu_top-eco,wire_length_um,400566
