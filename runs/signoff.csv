name,figure,value
dlc,bench_cycles_per_sample,9
dlc,bench_enabled_cycles_per_symbol,4096
dlc,cell_area_um2,10211.6
dlc,core_area_um2,47900.5
dlc,die_area_um2,50074.5
dlc,excepted_endpoints,0
dlc,exceptions,4
dlc,hold_slack_ns,0.008508
dlc,period_ns,0.904
dlc,power_mw,62.4157
dlc,setup_slack_ns,0.055762
dlc,synth_cells,52846
dlc,timed_endpoints,67926
dlc,wire_length_um,344350
