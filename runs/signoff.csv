name,figure,value
propus_sed,bench_engine_bins_per_kcycle,243
propus_sed,cell_area_um2,24631.3
propus_sed,core_area_um2,61458.1
propus_sed,die_area_um2,61458.1
propus_sed,excepted_endpoints,49678
propus_sed,exceptions,26
propus_sed,hold_slack_ns,0.00808
propus_sed,max_delays_ns,1.2345
propus_sed,period_ns,1.2345
propus_sed,power_mw,44.7341
propus_sed,setup_slack_ns,0.017401
propus_sed,synth_cells,155109
propus_sed,timed_endpoints,154326
propus_sed,wire_length_um,1.2812e+06
