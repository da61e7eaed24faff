name,figure,value
dlc,bench_cycles_per_sample,9
dlc,bench_enabled_cycles_per_symbol,4096
dlc,cell_area_um2,10381.6
dlc,core_area_um2,45801.9
dlc,die_area_um2,47927.2
dlc,excepted_endpoints,0
dlc,exceptions,4
dlc,hold_slack_ns,0.007699
dlc,period_ns,0.904
dlc,power_mw,66.0347
dlc,setup_slack_ns,0.064988
dlc,synth_cells,59617
dlc,timed_endpoints,62756
dlc,wire_length_um,337453
