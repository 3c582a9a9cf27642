name,figure,value
propus_sed,bench_engine_bins_per_kcycle,243
propus_sed,cell_area_um2,24073.5
propus_sed,core_area_um2,61458.1
propus_sed,die_area_um2,61458.1
propus_sed,excepted_endpoints,49362
propus_sed,exceptions,24
propus_sed,hold_slack_ns,0.005195
propus_sed,max_delays_ns,1.2345
propus_sed,period_ns,1.2345
propus_sed,power_mw,44.7546
propus_sed,setup_slack_ns,0.01857
propus_sed,synth_cells,150540
propus_sed,timed_endpoints,153400
propus_sed,wire_length_um,1.24776e+06
