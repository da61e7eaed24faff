# SHIFT MODE AT THE PORTS
# In scan shift the AXI4-Lite ports are timed against clk, whose registers'
# mean arrival lies apart from that of clk_cfg. The repairs add that early
# reference beside the functional one, so that hold in both modes reaches the
# margin. Sign-off times each mode with its own constraints.
set shift_reference [at_mean_arrival clk]
set_input_delay {*}$shift_reference -min 0 -add_delay [get_ports -filter "direction == input" s_axil_*]
set_output_delay {*}$shift_reference -min 0 -add_delay [get_ports -filter "direction == output" s_axil_*]
