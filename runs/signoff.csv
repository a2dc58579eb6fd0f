name,figure,value
gmpd_port,bench_cycles,122429
gmpd_port,bench_port_gbps,60.2
gmpd_port,bench_window_end_ns,76857
gmpd_port,bench_window_start_ns,67314
gmpd_port,cell_area_um2,4826.26
gmpd_port,core_area_um2,10645
gmpd_port,die_area_um2,11137.7
gmpd_port,excepted_endpoints,84
gmpd_port,exceptions,8
gmpd_port,hold_slack_ns,0.004617
gmpd_port,max_delays_ns,0.9542
gmpd_port,period_ns,0.9542
gmpd_port,power_mw,44.5402
gmpd_port,setup_slack_ns,0.006739
gmpd_port,synth_cells,39563
gmpd_port,timed_endpoints,18410
gmpd_port,wire_length_um,233435
gmpd_port_t10,bench_cycles,176920
gmpd_port_t10,bench_port_gbps,100.37
gmpd_port_t10,bench_window_end_ns,122374
gmpd_port_t10,bench_window_start_ns,112832
gmpd_port_t10,cell_area_um2,7084.83
gmpd_port_t10,core_area_um2,15105.3
gmpd_port_t10,die_area_um2,15684.8
gmpd_port_t10,excepted_endpoints,84
gmpd_port_t10,exceptions,8
gmpd_port_t10,hold_slack_ns,0.003508
gmpd_port_t10,max_delays_ns,0.9542
gmpd_port_t10,period_ns,0.9542
gmpd_port_t10,power_mw,49.3504
gmpd_port_t10,setup_slack_ns,0.005693
gmpd_port_t10,synth_cells,59169
gmpd_port_t10,timed_endpoints,25614
gmpd_port_t10,wire_length_um,342898
gmpd_top,bench_cycles,122429
gmpd_top,bench_port_gbps,60.2
gmpd_top,bench_window_end_ns,76857
gmpd_top,bench_window_start_ns,67314
gmpd_top,cell_area_um2,3675.78
gmpd_top,core_area_um2,53684.4
gmpd_top,die_area_um2,54228
gmpd_top,excepted_endpoints,1038
gmpd_top,exceptions,17
gmpd_top,hold_slack_ns,0.007478
gmpd_top,max_delays_ns,5.9542
gmpd_top,period_ns,0.9542
gmpd_top,power_mw,196.302
gmpd_top,setup_slack_ns,0.015451
gmpd_top,synth_cells,28338
gmpd_top,timed_endpoints,12558
gmpd_top,wire_length_um,182955
gmpd_top_eco1,bench_cycles,122429
gmpd_top_eco1,bench_port_gbps,60.2
gmpd_top_eco1,bench_window_end_ns,76857
gmpd_top_eco1,bench_window_start_ns,67314
gmpd_top_eco1,cell_area_um2,3691.28
gmpd_top_eco1,core_area_um2,53684.4
gmpd_top_eco1,die_area_um2,54228
gmpd_top_eco1,excepted_endpoints,1038
gmpd_top_eco1,exceptions,17
gmpd_top_eco1,hold_slack_ns,0.007478
gmpd_top_eco1,max_delays_ns,5.9542
gmpd_top_eco1,period_ns,0.9542
gmpd_top_eco1,power_mw,196.305
gmpd_top_eco1,setup_slack_ns,0.00706
gmpd_top_eco1,synth_cells,28133
gmpd_top_eco1,timed_endpoints,12558
gmpd_top_eco1,wire_length_um,185009
gmpd_top_t10,bench_cycles,176920
gmpd_top_t10,bench_port_gbps,100.37
gmpd_top_t10,bench_window_end_ns,122374
gmpd_top_t10,bench_window_start_ns,112832
gmpd_top_t10,cell_area_um2,3659.36
gmpd_top_t10,core_area_um2,71953.2
gmpd_top_t10,die_area_um2,72571
gmpd_top_t10,excepted_endpoints,1038
gmpd_top_t10,exceptions,16
gmpd_top_t10,hold_slack_ns,0.008469
gmpd_top_t10,max_delays_ns,5.9542
gmpd_top_t10,period_ns,0.9542
gmpd_top_t10,power_mw,215.548
gmpd_top_t10,setup_slack_ns,0.011322
gmpd_top_t10,synth_cells,28440
gmpd_top_t10,timed_endpoints,12582
gmpd_top_t10,wire_length_um,193697
