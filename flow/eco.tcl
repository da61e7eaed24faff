set platform $::env(PLATFORM_DIR)
set corners {slow SS fast FF}
source [file dirname [info script]]/libraries.tcl

read_db $::env(ECO_FROM)
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M2-M7
set block [ord::get_db_block]

set ::clock_tree_built 1
source $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source [file dirname [info script]]/port_hold.tcl

# The memory inputs keep ECO_MEMORY_HOLD_MARGIN more, as in the tree's repairs.
set memory_clock_pins {}
foreach memory [get_cells -hierarchical -filter "ref_name =~ fake*"] {
    foreach name {clk rclk wclk} {
        lappend memory_clock_pins {*}[get_pins -quiet [get_full_name $memory]/$name]
    }
}
if {[llength $memory_clock_pins] != 11} {
    error "expected 11 memory clock pins, found [llength $memory_clock_pins]"
}
set_clock_uncertainty -hold [expr {8 + $::env(ECO_MEMORY_HOLD_MARGIN)}] $memory_clock_pins

# ENDS THAT SIGN-OFF READ LOW
# The registers of the ends that sign-off read under its margin on the last
# layout get ECO_END_MARGIN ps more hold uncertainty on their clock pins.
set end_registers {}
foreach line [split [read [open $::env(ECO_HOLD_ENDS)]] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    set pin [get_pins -quiet [lindex [split $line "\t"] 0]]
    if {$pin eq ""} {
        utl::warn FLW 30 "No pin [lindex [split $line "\t"] 0] in this layout."
        continue
    }
    lappend end_registers {*}[get_pins -quiet [get_full_name [get_cells -of_objects $pin]]/CLK]
}
if {[llength $end_registers]} {
    set_clock_uncertainty -hold [expr {8 + $::env(ECO_END_MARGIN)}] $end_registers
}
utl::report "Ends read low by sign-off: [llength $end_registers] clock pins with $::env(ECO_END_MARGIN) ps more"

# An end fails below its own margin: 0 ps unless ECO_SETUP_MARGIN or
# ECO_HOLD_MARGIN raise it.
set floor [dict create max [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0}] \
    min [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 0}]]

proc failing_ends {floor} {
    set count 0
    foreach corner {slow fast} {
        foreach check {max min} {
            set ends [find_timing_paths -path_delay $check -corner $corner -group_path_count 100000 \
                -slack_max [dict get $floor $check]]
            set worst [get_property [lindex [find_timing_paths -path_delay $check -corner $corner] 0] slack]
            utl::report [format "%s %s: %d ends under %s ps, worst %.1f ps" $corner $check [llength $ends] \
                [dict get $floor $check] $worst]
            incr count [llength $ends]
        }
    }
    return $count
}

# Each net's pins and the places and sizes of their cells, to find the nets
# whose wires the repairs made stale.
proc net_signatures {block} {
    set signatures {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set pins {}
        foreach pin [$net getITerms] {
            set inst [$pin getInst]
            lappend pins [list [$inst getName] [[$pin getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}

# EXTRACTED WIRES
# The parasitics come from the final report's extraction. Extracting here
# would drop the router's patches from the database that is written.
foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_SPEF)
}
set failing [failing_ends $floor]

# LIMITS OF THE TEST NETS
# Under case analysis the timer gives the test-enable nets no real slew, so
# their limits are read and repaired with the mode ports free. Sign-off reads
# those nets' slew in every mode.
set mode_ports [get_ports {scan_en test_mode}]
unset_case_analysis $mode_ports
with_output_to_variable limits {report_check_types -max_slew -max_capacitance -max_fanout -violators}
set limit_misses [regexp -all -line {VIOLATED} $limits]
utl::report "Limit violations: $limit_misses"

if {$failing == 0 && $limit_misses == 0} {
    utl::report "Nothing to mend; the database is copied unchanged."
    file copy -force $::env(ECO_FROM) $::env(ECO_TO)
    exit
}

# REPAIR
# Unchanged cells are locked, so that only new and resized cells move when
# the rows are legalized again. ECO_HOLD_ARGS holds the layout tool's options
# that keep hold repair to the ends that miss.
set before [net_signatures $block]
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        lappend locked [$inst getName]
    }
}
set_dont_use $::env(ECO_DONT_USE)
remove_fillers
global_route -start_incremental
repair_design
set_case_analysis 0 $mode_ports
repair_timing -setup -setup_margin [dict get $floor max]
repair_timing -hold -hold_margin [dict get $floor min] {*}[expr {[info exists ::env(ECO_HOLD_ARGS)] ? $::env(ECO_HOLD_ARGS) : ""}]

proc set_status {names from to} {
    set block [ord::get_db_block]
    foreach name $names {
        set inst [$block findInst $name]
        if {$inst ne "NULL" && [$inst getPlacementStatus] eq $from} {
            $inst setPlacementStatus $to
        }
    }
}
set_status $locked PLACED LOCKED
detailed_placement
set_status $locked LOCKED PLACED

# STALE WIRES
set after [net_signatures $block]
set touched 0
dict for {name pins} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr touched
    }
}
utl::report "Nets to route again: $touched"
global_route -end_incremental

# ROUTE AND FILL
detailed_route -output_drc [file rootname $::env(ECO_TO)]_drc.rpt -verbose 1
filler_placement {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_* DECAPx*_ASAP7_75t_*}
global_connect
check_placement
write_db $::env(ECO_TO)
