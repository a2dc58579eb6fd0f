name,figure,value
gmpd_port,bench_cycles,106788
gmpd_port,bench_port_gbps,60.22
gmpd_port,bench_window_end_ns,76820
gmpd_port,bench_window_start_ns,67277
gmpd_port,cell_area_um2,4789.52
gmpd_port,core_area_um2,10645
gmpd_port,die_area_um2,11137.7
gmpd_port,excepted_endpoints,84
gmpd_port,exceptions,8
gmpd_port,hold_slack_ns,0.005378
gmpd_port,max_delays_ns,0.9542
gmpd_port,period_ns,0.9542
gmpd_port,power_mw,44.0793
gmpd_port,setup_slack_ns,0.00569
gmpd_port,synth_cells,39524
gmpd_port,timed_endpoints,18378
gmpd_port,wire_length_um,236235
