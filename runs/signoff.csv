name,figure,value
eat_lane,bench_cycles_per_edge,4.0701
eat_lane,bench_stream_end_ns,80088.1
eat_lane,bench_stream_start_ns,59247
eat_lane,cell_area_um2,9664.69
eat_lane,core_area_um2,22968.8
eat_lane,die_area_um2,23300
eat_lane,excepted_endpoints,0
eat_lane,exceptions,2
eat_lane,hold_slack_ns,0.008043
eat_lane,period_ns,1.25
eat_lane,power_mw,28.9346
eat_lane,setup_slack_ns,0.030323
eat_lane,synth_cells,65004
eat_lane,timed_endpoints,35950
eat_lane,wire_length_um,322246
eat_tile,bench_cycles_per_edge,4.0701
eat_tile,bench_stream_end_ns,80088.1
eat_tile,bench_stream_start_ns,59247
eat_tile,cell_area_um2,6634.1
eat_tile,core_area_um2,166454
eat_tile,die_area_um2,166454
eat_tile,excepted_endpoints,372
eat_tile,exceptions,22
eat_tile,hold_slack_ns,0.00462
eat_tile,max_delays_ns,11.25
eat_tile,period_ns,1.25
eat_tile,power_mw,174.405
eat_tile,setup_slack_ns,0.031405
eat_tile,synth_cells,28259
eat_tile,timed_endpoints,35192
eat_tile,wire_length_um,1.15618e+06
