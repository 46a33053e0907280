name,figure,value
cordelia_tcc,bench_cycles_per_crossing,3
cordelia_tcc,bench_empty_latency_cycles,15
cordelia_tcc,cell_area_um2,1.1582e+06
cordelia_tcc,core_area_um2,6.13909e+06
cordelia_tcc,die_area_um2,6.27214e+06
cordelia_tcc,excepted_endpoints,368
cordelia_tcc,exceptions,11
cordelia_tcc,hold_slack_ns,0.055705
cordelia_tcc,max_delays_ns,8.3167
cordelia_tcc,period_ns,8.3167
cordelia_tcc,power_mw,262.771
cordelia_tcc,setup_slack_ns,-0.293402
cordelia_tcc,synth_cells,80103
cordelia_tcc,timed_endpoints,67396
cordelia_tcc,wire_length_um,1.10094e+07
