name,figure,value
propus_sed,bench_engine_bins_per_kcycle,243
propus_sed,cell_area_um2,24504.9
propus_sed,core_area_um2,61458.1
propus_sed,die_area_um2,61458.1
propus_sed,excepted_endpoints,49670
propus_sed,exceptions,26
propus_sed,hold_slack_ns,0.000875
propus_sed,max_delays_ns,1.2345
propus_sed,period_ns,1.2345
propus_sed,power_mw,44.8202
propus_sed,setup_slack_ns,0.011847
propus_sed,synth_cells,155201
propus_sed,timed_endpoints,154297
propus_sed,wire_length_um,1.30864e+06
