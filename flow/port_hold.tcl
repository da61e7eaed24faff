# PORT HOLD IN THE REPAIRS
# The port budgets count from a register near the mean clock arrival, and
# sign-off picks that register in a session of its own. On one layout its
# pick arrived 5 ps earlier and the capturing clock 3 ps later than the
# flow's, and a scan input read +1.0 ps at FF where the flow read +9.1. The
# repairs therefore time every data port DLC_PORT_HOLD_MARGIN ps earlier, as
# well as the constraints give. In scan shift the AXI4-Lite ports are timed
# against clk, whose registers' mean arrival lies apart from that of clk_cfg,
# so the repairs take that reference for them too.
set early [expr {-$::env(DLC_PORT_HOLD_MARGIN)}]
set reference [at_mean_arrival clk]
set reference_cfg [at_mean_arrival clk_cfg]

set inputs {}
set outputs {}
set axil_inputs {}
set axil_outputs {}
foreach port [all_inputs -no_clocks] {
    if {[string match s_axil_* [get_full_name $port]]} {
        lappend axil_inputs $port
    } else {
        lappend inputs $port
    }
}
foreach port [all_outputs] {
    if {[string match s_axil_* [get_full_name $port]]} {
        lappend axil_outputs $port
    } else {
        lappend outputs $port
    }
}

set_input_delay {*}$reference -min $early -add_delay $inputs
set_output_delay {*}$reference -min $early -add_delay $outputs
foreach clock_reference [list $reference_cfg $reference] {
    set_input_delay {*}$clock_reference -min $early -add_delay $axil_inputs
    set_output_delay {*}$clock_reference -min $early -add_delay $axil_outputs
}
