name,figure,value
kvs_slice,bench_march_end_ns,4157.48
kvs_slice,bench_march_start_ns,1077.48
kvs_slice,bench_requests_per_kcycle,988
kvs_slice,cell_area_um2,8848.02
kvs_slice,core_area_um2,47370.4
kvs_slice,die_area_um2,49826.9
kvs_slice,excepted_endpoints,4748
kvs_slice,exceptions,22
kvs_slice,hold_slack_ns,0.007536
kvs_slice,max_delays_ns,1.176
kvs_slice,period_ns,1.176
kvs_slice,power_mw,40.4431
kvs_slice,setup_slack_ns,0.044986
kvs_slice,synth_cells,40533
kvs_slice,timed_endpoints,93351
kvs_slice,wire_length_um,811789
