set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_left [expr {[$die xMin] / double($dbu)}]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]

proc port_names {pattern} {
    lmap port [get_ports $pattern] { get_name $port }
}

# NORTH EDGE, OVER THE INGRESS
# The ordering memories sit flush with the north edge from the end of the
# west block on, so the ingress pins stay west of them.
set ingress_end [expr {$core_left + $::env(WEST_BLOCK_WIDTH) - 2.0}]
set_io_pin_constraint -pin_names [port_names s_axis_*] \
    -region top:[expr {$die_left + 2.0}]-$ingress_end

# SOUTH EDGE, EAST END
set core_right [expr {[$core xMax] / double($dbu)}]
set egress_start [expr {$core_right - $::env(EGRESS_BLOCK_WIDTH) + 1.0}]
set_io_pin_constraint -pin_names [port_names eg_*] \
    -region bottom:$egress_start-[expr {$core_right - 1.0}]

# WEST EDGE
set west_ports [concat \
    [port_names clk] [port_names rst_n] [port_names cfg_phase] \
    [port_names sym_*] [port_names s_axil_*] [port_names scan_*] [port_names test_mode]]
set_io_pin_constraint -pin_names $west_ports -region left:*

place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2.0
