# Times in ps, loads in fF.

# CLOCKS
# Every clock gate is open in shift, so all flops take clk through their gate.
create_clock -name clk -period 5000 [get_ports clk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The memories have a typical view only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]

# MODE
set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDFH* && name !~ spare_*" *]

# Scan shift: every flop takes its scan input. The enable is held at each
# scan flop's own pin, not at the port, because the timer passes no rising
# edge through a clock gate whose test enable is held at 1, which would leave
# every register behind a gate untimed. The gates' test enable (scan_en or
# test_mode) stays a timed input, which holds the gates open in shift. The
# spare flops have their enable tied low and are left out.
set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]

# PORT ELECTRICAL
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set_input_delay {*}$outside -max 2500 [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max 2500 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
