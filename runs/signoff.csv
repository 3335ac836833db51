name,figure,value
zsic,bench_cycles,114376
zsic,bench_latency_cycles,14
zsic,bench_pb_stall_cycles,69620
zsic,bench_tone_interval_cycles,3
zsic,cell_area_um2,5278.63
zsic,core_area_um2,117527
zsic,die_area_um2,119036
zsic,excepted_endpoints,200
zsic,exceptions,18
zsic,hold_slack_ns,-0.000804
zsic,max_delays_ns,11
zsic,period_ns,26.042
zsic,power_mw,200.778
zsic,setup_slack_ns,0.007719
zsic,synth_cells,25530
zsic,timed_endpoints,28425
zsic,wire_length_um,464666
zsic_basis,bench_cycles,114376
zsic_basis,bench_latency_cycles,14
zsic_basis,bench_pb_stall_cycles,69620
zsic_basis,bench_tone_interval_cycles,3
zsic_basis,cell_area_um2,5828.82
zsic_basis,core_area_um2,15035.4
zsic_basis,die_area_um2,15736.1
zsic_basis,excepted_endpoints,0
zsic_basis,exceptions,2
zsic_basis,hold_slack_ns,0.00653
zsic_basis,period_ns,1
zsic_basis,power_mw,34.6811
zsic_basis,setup_slack_ns,0.021713
zsic_basis,synth_cells,39693
zsic_basis,timed_endpoints,18894
zsic_basis,wire_length_um,235358
zsic_lane,bench_cycles,114376
zsic_lane,bench_latency_cycles,14
zsic_lane,bench_pb_stall_cycles,69620
zsic_lane,bench_tone_interval_cycles,3
zsic_lane,cell_area_um2,4821.91
zsic_lane,core_area_um2,10515.3
zsic_lane,die_area_um2,10973.5
zsic_lane,excepted_endpoints,0
zsic_lane,exceptions,2
zsic_lane,hold_slack_ns,0.006869
zsic_lane,period_ns,1
zsic_lane,power_mw,31.0173
zsic_lane,setup_slack_ns,0.006487
zsic_lane,synth_cells,33170
zsic_lane,timed_endpoints,13278
zsic_lane,wire_length_um,162728
