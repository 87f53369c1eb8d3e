name,figure,value
kvs_slice,bench_march_end_ns,4177.48
kvs_slice,bench_march_start_ns,1077.48
kvs_slice,bench_requests_per_kcycle,987
kvs_slice,cell_area_um2,8970.1
kvs_slice,core_area_um2,47370.4
kvs_slice,die_area_um2,49824.4
kvs_slice,excepted_endpoints,4748
kvs_slice,exceptions,23
kvs_slice,hold_slack_ns,0.006323
kvs_slice,max_delays_ns,1.176
kvs_slice,period_ns,1.176
kvs_slice,power_mw,37.2209
kvs_slice,setup_slack_ns,0.044148
kvs_slice,synth_cells,40613
kvs_slice,timed_endpoints,97402
kvs_slice,wire_length_um,833281
kvs_slice_1g,bench_march_end_ns,3661.75
kvs_slice_1g,bench_march_start_ns,1021.75
kvs_slice_1g,bench_requests_per_kcycle,987
kvs_slice_1g,cell_area_um2,9034.88
kvs_slice_1g,core_area_um2,47370.4
kvs_slice_1g,die_area_um2,49824.4
kvs_slice_1g,excepted_endpoints,4748
kvs_slice_1g,exceptions,23
kvs_slice_1g,hold_slack_ns,0.009772
kvs_slice_1g,max_delays_ns,1
kvs_slice_1g,period_ns,1
kvs_slice_1g,power_mw,44.6633
kvs_slice_1g,setup_slack_ns,0.006427
kvs_slice_1g,synth_cells,40815
kvs_slice_1g,timed_endpoints,97238
kvs_slice_1g,wire_length_um,848422
