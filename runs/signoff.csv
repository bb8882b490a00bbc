name,figure,value
ring_fabric,bench_most_laps,1
ring_fabric,bench_random_mean_client_rate,0.758
ring_fabric,bench_random_most_laps,2
ring_fabric,bench_random_slowest_client_rate,0.732
ring_fabric,bench_slowest_client_rate,0.816
ring_fabric,cell_area_um2,2358.24
ring_fabric,core_area_um2,234439
ring_fabric,die_area_um2,235348
ring_fabric,excepted_endpoints,3506
ring_fabric,exceptions,17
ring_fabric,hold_slack_ns,0.008357
ring_fabric,max_delays_ns,12.727
ring_fabric,period_ns,0.909
ring_fabric,power_mw,542.661
ring_fabric,setup_slack_ns,0.022246
ring_fabric,synth_cells,3258
ring_fabric,timed_endpoints,26241
ring_fabric,wire_length_um,471378
ring_stop,bench_most_laps,1
ring_stop,bench_random_mean_client_rate,0.758
ring_stop,bench_random_most_laps,2
ring_stop,bench_random_slowest_client_rate,0.732
ring_stop,bench_slowest_client_rate,0.816
ring_stop,cell_area_um2,6631.45
ring_stop,core_area_um2,23313.2
ring_stop,die_area_um2,23991
ring_stop,excepted_endpoints,0
ring_stop,exceptions,1
ring_stop,hold_slack_ns,0.004154
ring_stop,period_ns,0.909
ring_stop,power_mw,65.0675
ring_stop,setup_slack_ns,0.000195
ring_stop,synth_cells,36973
ring_stop,timed_endpoints,48112
ring_stop,wire_length_um,711332
