name,figure,value
milvus_nav,bench_cycles,18573
milvus_nav,bench_flag_latency_cycles,18
milvus_nav,bench_peak_end_ns,15580
milvus_nav,bench_peak_start_ns,7377
milvus_nav,bench_quotes_per_kcycle,988.6
milvus_nav,bench_updates_per_kcycle,1977.3
milvus_nav,cell_area_um2,3364.06
milvus_nav,core_area_um2,207285
milvus_nav,die_area_um2,209399
milvus_nav,excepted_endpoints,4372
milvus_nav,exceptions,25
milvus_nav,hold_slack_ns,0.001942
milvus_nav,max_delays_ns,31.024
milvus_nav,period_ns,1.024
milvus_nav,power_mw,270.87
milvus_nav,setup_slack_ns,-0.136353
milvus_nav,synth_cells,15307
milvus_nav,timed_endpoints,61848
milvus_nav,wire_length_um,404239
nav_slice,bench_cycles,18573
nav_slice,bench_flag_latency_cycles,18
nav_slice,bench_peak_end_ns,15580
nav_slice,bench_peak_start_ns,7377
nav_slice,bench_quotes_per_kcycle,988.6
nav_slice,bench_updates_per_kcycle,1977.3
nav_slice,cell_area_um2,8705.59
nav_slice,core_area_um2,21510.3
nav_slice,die_area_um2,21748.3
nav_slice,excepted_endpoints,48
nav_slice,exceptions,11
nav_slice,hold_slack_ns,0.004439
nav_slice,period_ns,1.024
nav_slice,power_mw,32.9162
nav_slice,setup_slack_ns,0.004903
nav_slice,synth_cells,61627
nav_slice,timed_endpoints,54219
nav_slice,wire_length_um,419119
