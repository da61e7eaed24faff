name,figure,value
dlc,bench_cycles_per_sample,9
dlc,bench_enabled_cycles_per_symbol,4096
dlc,cell_area_um2,10391.2
dlc,core_area_um2,46317.2
dlc,die_area_um2,48455.6
dlc,excepted_endpoints,0
dlc,exceptions,4
dlc,hold_slack_ns,0.008503
dlc,period_ns,0.904
dlc,power_mw,62.6515
dlc,setup_slack_ns,0.062952
dlc,synth_cells,52846
dlc,timed_endpoints,67926
dlc,wire_length_um,357673
dlc-metal1,bench_cycles_per_sample,9
dlc-metal1,bench_enabled_cycles_per_symbol,4096
dlc-metal1,cell_area_um2,10391.2
dlc-metal1,core_area_um2,46317.2
dlc-metal1,die_area_um2,48455.6
dlc-metal1,excepted_endpoints,0
dlc-metal1,exceptions,4
dlc-metal1,hold_slack_ns,0.008503
dlc-metal1,period_ns,0.904
dlc-metal1,power_mw,62.6515
dlc-metal1,setup_slack_ns,0.062952
dlc-metal1,synth_cells,52091
dlc-metal1,timed_endpoints,67926
dlc-metal1,wire_length_um,357748
dlc_1229,bench_cycles_per_sample,10
dlc_1229,bench_enabled_cycles_per_symbol,4096
dlc_1229,cell_area_um2,10732.5
dlc_1229,core_area_um2,46317.2
dlc_1229,die_area_um2,48455.6
dlc_1229,excepted_endpoints,0
dlc_1229,exceptions,3
dlc_1229,hold_slack_ns,0.008506
dlc_1229,period_ns,0.8138
dlc_1229,power_mw,69.3998
dlc_1229,setup_slack_ns,0.052767
dlc_1229,synth_cells,55314
dlc_1229,timed_endpoints,69472
dlc_1229,wire_length_um,364982
