name,figure,value
kvs_slice,bench_march_end_ns,4157.48
kvs_slice,bench_march_start_ns,1077.48
kvs_slice,bench_requests_per_kcycle,988
kvs_slice,cell_area_um2,7602.36
kvs_slice,core_area_um2,47370.4
kvs_slice,die_area_um2,49826.9
kvs_slice,excepted_endpoints,4746
kvs_slice,exceptions,22
kvs_slice,hold_slack_ns,0.010439
kvs_slice,max_delays_ns,1.176
kvs_slice,period_ns,1.176
kvs_slice,power_mw,37.7923
kvs_slice,setup_slack_ns,0.067076
kvs_slice,synth_cells,35266
kvs_slice,timed_endpoints,90068
kvs_slice,wire_length_um,840161
