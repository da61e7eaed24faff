set script_dir [file dirname [info script]]
source $script_dir/load_design.tcl

# MEMORY INPUTS
# For each memory, the clock arrival at its clock pin, the clock arrivals of
# the registers that launch the worst hold path into each of its inputs, and
# the worst hold and setup slack over those inputs.
proc median {values} {
    set sorted [lsort -real $values]
    lindex $sorted [expr {[llength $sorted] / 2}]
}

# Paths are read out whole before any arrival is asked for, because a
# property query can free the searched paths.
proc path_table {kind pins} {
    set table {}
    foreach path [find_timing_paths -path_delay $kind -to $pins -endpoint_path_count 1 -group_path_count 100000] {
        lappend table [list [get_full_name [get_property $path endpoint]] [get_property $path slack] \
            [get_full_name [get_property $path startpoint]]]
    }
    return $table
}

puts "memory clock taps at $::env(CHECK_CORNER), parasitics $parasitics"
puts [format "%-28s %-6s %8s %8s %8s %8s %8s %8s %6s" memory clock arrival launch median latest hold setup inputs]
foreach inst [get_cells -filter "ref_name =~ fake*" *] {
    set name [get_full_name $inst]
    set data_pins [get_pins -of_objects $inst -filter "direction == input"]
    set early [path_table min $data_pins]
    set late [path_table max $data_pins]
    foreach clock_pin $data_pins {
        set pin_name [get_property $clock_pin lib_pin_name]
        if {![regexp {^[rw]?clk$} $pin_name]} {
            continue
        }
        # The register file's read and write ports have clocks of their own.
        set prefix [string index $pin_name 0]
        set pattern [expr {$prefix in {r w} ? "$name/$prefix*" : "$name/*"}]
        set launches {}
        set hold 1e9
        set setup 1e9
        set inputs 0
        foreach row $early {
            lassign $row end slack start
            if {![string match $pattern $end]} {
                continue
            }
            incr inputs
            set hold [expr {min($hold, $slack)}]
            set launch [get_pins -quiet -of_objects [get_cells -quiet -of_objects [get_pins -quiet $start]] -filter "lib_pin_name == CLK"]
            if {[llength $launch] == 1} {
                lappend launches [get_property $launch arrival_max_rise]
            }
        }
        foreach row $late {
            lassign $row end slack start
            if {[string match $pattern $end]} {
                set setup [expr {min($setup, $slack)}]
            }
        }
        if {![llength $launches]} {
            continue
        }
        puts [format "%-28s %-6s %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %6d" [string map {/u_macro {}} $name] $pin_name \
            [get_property $clock_pin arrival_max_rise] [tcl::mathfunc::min {*}$launches] [median $launches] \
            [tcl::mathfunc::max {*}$launches] $hold $setup $inputs]
    }
}
