name,figure,value
tme_tile,bench_batch_headers,24
tme_tile,bench_cycles,12618
tme_tile,bench_first_result_cycles,22
tme_tile,bench_headers_per_kcycle,630.2
tme_tile,bench_steady_end_ns,10480.3
tme_tile,bench_steady_start_ns,8855.2
tme_tile,cell_area_um2,6289.05
tme_tile,core_area_um2,15217.7
tme_tile,die_area_um2,15300
tme_tile,excepted_endpoints,0
tme_tile,exceptions,3
tme_tile,hold_slack_ns,0.011922
tme_tile,period_ns,0.888889
tme_tile,power_mw,2.50473
tme_tile,setup_slack_ns,0
tme_tile,synth_cells,29884
tme_tile,timed_endpoints,52548
tme_tile,wire_length_um,236255
tme_top,bench_batch_headers,24
tme_top,bench_cycles,12618
tme_top,bench_first_result_cycles,22
tme_top,bench_headers_per_kcycle,630.2
tme_top,bench_steady_end_ns,10480.3
tme_top,bench_steady_start_ns,8855.2
tme_top,cell_area_um2,8925.64
tme_top,core_area_um2,164524
tme_top,die_area_um2,166336
tme_top,excepted_endpoints,34868
tme_top,exceptions,48
tme_top,hold_slack_ns,0.001709
tme_top,max_delays_ns,10.6667
tme_top,multicycles,15
tme_top,period_ns,0.888889
tme_top,power_mw,125.133
tme_top,setup_slack_ns,0.009519
tme_top,synth_cells,50990
tme_top,throughput_margin,18486.8
tme_top,timed_endpoints,78268
tme_top,wire_length_um,795799
