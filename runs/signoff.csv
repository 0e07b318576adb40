name,figure,value
eat_lane,bench_cycles_per_edge,4.0701
eat_lane,bench_stream_end_ns,80088.1
eat_lane,bench_stream_start_ns,59247
eat_lane,cell_area_um2,9822.44
eat_lane,core_area_um2,22961.6
eat_lane,die_area_um2,23292.8
eat_lane,excepted_endpoints,0
eat_lane,exceptions,2
eat_lane,hold_slack_ns,0.006769
eat_lane,period_ns,1.25
eat_lane,power_mw,29.0322
eat_lane,setup_slack_ns,0.042452
eat_lane,synth_cells,64858
eat_lane,timed_endpoints,35936
eat_lane,wire_length_um,322249
