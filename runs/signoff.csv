name,figure,value
kvs_slice,bench_march_end_ns,4157.48
kvs_slice,bench_march_start_ns,1077.48
kvs_slice,bench_requests_per_kcycle,988
kvs_slice,cell_area_um2,8914.31
kvs_slice,core_area_um2,47370.4
kvs_slice,die_area_um2,49826.9
kvs_slice,excepted_endpoints,4748
kvs_slice,exceptions,23
kvs_slice,hold_slack_ns,0.00712
kvs_slice,max_delays_ns,1.176
kvs_slice,period_ns,1.176
kvs_slice,power_mw,41.3354
kvs_slice,setup_slack_ns,0.048902
kvs_slice,synth_cells,40708
kvs_slice,timed_endpoints,97336
kvs_slice,wire_length_um,838331
