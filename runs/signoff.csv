name,figure,value
kvs_slice,bench_march_end_ns,4177.48
kvs_slice,bench_march_start_ns,1077.48
kvs_slice,bench_requests_per_kcycle,987
kvs_slice,cell_area_um2,8914.31
kvs_slice,core_area_um2,47370.4
kvs_slice,die_area_um2,49826.9
kvs_slice,excepted_endpoints,4748
kvs_slice,exceptions,23
kvs_slice,hold_slack_ns,0.00712
kvs_slice,max_delays_ns,1.176
kvs_slice,period_ns,1.176
kvs_slice,power_mw,38.4458
kvs_slice,setup_slack_ns,0.048902
kvs_slice,synth_cells,40708
kvs_slice,timed_endpoints,97336
kvs_slice,wire_length_um,838331
kvs_slice_1g,bench_march_end_ns,3661.75
kvs_slice_1g,bench_march_start_ns,1021.75
kvs_slice_1g,bench_requests_per_kcycle,987
kvs_slice_1g,cell_area_um2,8854.49
kvs_slice_1g,core_area_um2,47370.4
kvs_slice_1g,die_area_um2,49826.9
kvs_slice_1g,excepted_endpoints,4748
kvs_slice_1g,exceptions,23
kvs_slice_1g,hold_slack_ns,0.010938
kvs_slice_1g,max_delays_ns,1
kvs_slice_1g,period_ns,1
kvs_slice_1g,power_mw,44.6194
kvs_slice_1g,setup_slack_ns,0.03209
kvs_slice_1g,synth_cells,40747
kvs_slice_1g,timed_endpoints,97294
kvs_slice_1g,wire_length_um,813869
