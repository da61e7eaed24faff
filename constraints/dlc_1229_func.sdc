# Times in ps, loads in fF.

# CLOCKS
create_clock -name clk -period 813.8 [get_ports clk]

# clk_cfg is the output of the clock gate that the divider's toggle register
# opens every second cycle. It is defined on the gate's output pin, because
# the tree builder fails on a clock created at the register. The gate passes
# one whole pulse of clk in two, so the clock is high for 406.9 ps of 1627.6.
create_generated_clock -name clk_cfg -source [get_ports clk] -edges {1 2 5} \
    [get_pins u_clock/u_cfg_gate/u_cell/GCLK]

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
# Scan shift and test mode are off. Both only open the clock gates and select
# the scan inputs, and they are never registered.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# PORT ELECTRICAL
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set outside_cfg [at_mean_arrival clk_cfg]

# ingress, north edge
set axis_in [get_ports -filter "direction == input" s_axis_*]
set axis_out [get_ports -filter "direction == output" s_axis_*]
set_input_delay {*}$outside -max 360 $axis_in
set_input_delay {*}$outside -min 0 $axis_in
set_output_delay {*}$outside -max 360 $axis_out
set_output_delay {*}$outside -min 0 $axis_out

# egress, south edge
set egress_in [get_ports -filter "direction == input" eg_*]
set egress_out [get_ports -filter "direction == output" eg_*]
set_input_delay {*}$outside -max 410 $egress_in
set_input_delay {*}$outside -min 0 $egress_in
set_output_delay {*}$outside -max 410 $egress_out
set_output_delay {*}$outside -min 0 $egress_out

# symbol strobe
set strobe_in [get_ports sym_*]
set_input_delay {*}$outside -max 500 $strobe_in
set_input_delay {*}$outside -min 0 $strobe_in

# AXI4-Lite on clk_cfg
set axil_in [get_ports -filter "direction == input" s_axil_*]
set axil_out [get_ports -filter "direction == output" s_axil_*]
set_input_delay {*}$outside_cfg -max 900 $axil_in
set_input_delay {*}$outside_cfg -min 0 $axil_in
set_output_delay {*}$outside_cfg -max 900 $axil_out
set_output_delay {*}$outside_cfg -min 0 $axil_out

# Reset and divider phase keep the chip's 452 ps of the slower grade, so
# that its reset tree and clk_cfg rebuild need not change.
set_input_delay {*}$outside -max 452 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]
set_output_delay {*}$outside -max 452 [get_ports cfg_phase]
set_output_delay {*}$outside -min 0 [get_ports cfg_phase]

# scan, half the period
set scan_in [get_ports {scan_en test_mode scan_in[*]}]
set scan_out [get_ports {scan_out[*]}]
set_input_delay {*}$outside -max 406.9 $scan_in
set_input_delay {*}$outside -min 0 $scan_in
set_output_delay {*}$outside -max 406.9 $scan_out
set_output_delay {*}$outside -min 0 $scan_out
