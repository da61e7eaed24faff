set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# INPUT BUFFERS
# The port buffering before placement leaves out inputs under case analysis
# (scan_en, test_mode), and the scan inputs are wired only when the chains
# are stitched. Each such input gets its own buffer next to its pin, so that
# every switching input drives exactly one buffer.
set count 0
foreach port [get_ports -filter "direction == input"] {
    set name [get_name $port]
    if {$name eq "clk"} {
        continue
    }
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        continue
    }
    set loads [$net getITerms]
    if {[llength $loads] == 0} {
        continue
    }
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        continue
    }
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu + 1.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    insert_buffer -net [get_nets -of_objects $port] -buffer_cell BUFx4_ASAP7_75t_L \
        -location [list $x $y] -buffer_name input_buffer -net_name input_net
    incr count
}
utl::report "Buffered $count input ports"

global_connect

# OUTPUT BUFFERS
# The repairs may rebuffer an output's buffer into inverters, and the tree
# stage's remapping can then fold them into the gate before, which left
# eg_valid driven by an AND2 with no buffer at the port. Every output gets a
# buffer next to its pin where its driver is none, and every output buffer
# is held from here on. The scan outputs are left out, because their chains
# are ordered again after the tree.
set added 0
set held 0
foreach port [get_ports -filter "direction == output"] {
    set name [get_name $port]
    if {[string match scan_out* $name]} {
        continue
    }
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || [[$driver getMaster] getType] eq "BLOCK"} {
        continue
    }
    if {![string match BUF* [[$driver getMaster] getName]]} {
        set box [$bterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        insert_buffer -net [get_nets -of_objects $port] -buffer_cell BUFx4_ASAP7_75t_L \
            -location [list $x $y] -buffer_name output_buffer -net_name output_net
        incr added
        foreach iterm [[$bterm getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
    }
    $driver setDoNotTouch 1
    incr held
}
utl::report "Buffered $added output ports, held $held output buffers"

global_connect
