name,figure,value
nav_slice,bench_cycles,18573
nav_slice,bench_flag_latency_cycles,18
nav_slice,bench_peak_end_ns,15580
nav_slice,bench_peak_start_ns,7377
nav_slice,bench_quotes_per_kcycle,988.6
nav_slice,bench_updates_per_kcycle,1977.3
nav_slice,cell_area_um2,8652.65
nav_slice,core_area_um2,21486.5
nav_slice,die_area_um2,21724.7
nav_slice,excepted_endpoints,48
nav_slice,exceptions,11
nav_slice,hold_slack_ns,-0.00448
nav_slice,period_ns,1.024
nav_slice,power_mw,32.2348
nav_slice,setup_slack_ns,-0.010512
nav_slice,synth_cells,61548
nav_slice,timed_endpoints,54075
nav_slice,wire_length_um,388853
