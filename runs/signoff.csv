name,figure,value
cordelia_tcc,bench_cycles_per_crossing,3
cordelia_tcc,bench_empty_latency_cycles,15
cordelia_tcc,cell_area_um2,1.24777e+06
cordelia_tcc,core_area_um2,5.89033e+06
cordelia_tcc,die_area_um2,6.01979e+06
cordelia_tcc,excepted_endpoints,372
cordelia_tcc,exceptions,11
cordelia_tcc,hold_slack_ns,0.055004
cordelia_tcc,max_delays_ns,8.3167
cordelia_tcc,period_ns,8.3167
cordelia_tcc,power_mw,277.243
cordelia_tcc,setup_slack_ns,0.170349
cordelia_tcc,synth_cells,79972
cordelia_tcc,timed_endpoints,69818
cordelia_tcc,wire_length_um,1.10246e+07
