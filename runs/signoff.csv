name,figure,value
dlc,bench_cycles_per_sample,9
dlc,bench_enabled_cycles_per_symbol,4096
dlc,cell_area_um2,11324
dlc,core_area_um2,47900.5
dlc,die_area_um2,50074.5
dlc,excepted_endpoints,0
dlc,exceptions,4
dlc,hold_slack_ns,0.005191
dlc,period_ns,0.904
dlc,power_mw,67.1299
dlc,setup_slack_ns,0.069152
dlc,synth_cells,62563
dlc,timed_endpoints,68704
dlc,wire_length_um,367092
