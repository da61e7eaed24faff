# MEMORY CLOCK PINS
# Each memory clock pin (25 fF) gets a buffer of its own beside it, fed from
# the tree net $levels levels above the leaf net of the nearest flop on the
# same clock. Four levels clocked the memories about 60 ps early and broke
# the 80 ps skew limit over registers and memory clock pins. At two levels the
# trial run read 44 ps at SS, and hold repair covers the 50 ps that the memory
# inputs need with about 630 more buffers.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set levels $::env(DLC_MEMORY_CLOCK_LEVELS)

proc pin_center {pin} {
    set box [$pin getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set index 0
foreach {key flops} $::memory_clocks {
    lassign $key name pin_name
    set pin [[$block findInst $name] findITerm $pin_name]
    lassign [pin_center $pin] x y
    set nearest ""
    set best 1e18
    foreach flop $flops {
        set clock_pin [[$block findInst $flop] findITerm CLK]
        lassign [pin_center $clock_pin] fx fy
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$distance < $best} {
            set best $distance
            set nearest $clock_pin
        }
    }

    set net [$nearest getNet]
    for {set level 0} {$level < $levels} {incr level} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            break
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    $pin connect $net

    # The buffer stands west of a pin on a west edge and east of one on an east edge.
    set side [expr {[[$block findInst $name] getOrient] eq "MY" ? 1.5 : -1.5}]
    set location [list [expr {$x / double($dbu) + $side}] [expr {$y / double($dbu)}]]
    insert_buffer -load_pins [get_pins $name/$pin_name] \
        -buffer_cell BUFx4_ASAP7_75t_L -location $location \
        -buffer_name memory_clock_buffer_$index -net_name memory_clock_$index
    utl::report [format "Hung %s/%s on %s (%d levels above the leaf of %s, %.1f um away)" \
        $name $pin_name [$net getName] $level [[$nearest getInst] getName] [expr {$best / double($dbu)}]]
    incr index
}

source [file join [file dirname [info script]] scan_order.tcl]

# CONSTRAINTS ON THE TREE
# The port budgets count from the registers' mean clock arrival, which exists
# only now.
set ::clock_tree_built 1
source $::env(DLC_FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# HOLD MARGIN AT THE MEMORIES
# The repair keeps HOLD_SLACK_MARGIN at every end. DLC_MEMORY_HOLD_MARGIN can
# give the memory inputs more, as hold uncertainty on the memory clock pins on
# top of the constraints' own 8 ps. The later stages read it back from this
# stage's constraints.
set memory_clock_pins {}
foreach {key flops} $::memory_clocks {
    lappend memory_clock_pins [get_pins [join $key /]]
}
set_clock_uncertainty -hold [expr {8 + $::env(DLC_MEMORY_HOLD_MARGIN)}] $memory_clock_pins
source [file join [file dirname [info script]] shift_ports.tcl]

# HOLD BEFORE REPAIR
# Ends are split by kind, so that the hold cells can be traced to a cause.
proc hold_end_kind {pin} {
    set master [get_property [$pin instance] ref_name]
    set name [get_property $pin lib_pin_name]
    if {[string match fake* $master]} {
        return memory
    }
    if {[string match ICG* $master]} {
        return gate
    }
    if {$name eq "SI"} {
        return scan
    }
    if {[string match *u_line* [get_full_name $pin]]} {
        return line
    }
    return register
}

foreach corner {fast slow} {
    puts "Hold slack before repair, $corner corner"
    set histogram {}
    foreach end [find_timing_paths -path_delay min -corner $corner -group_path_count 1000000 -slack_max 30] {
        set bin [expr {int(floor([get_property $end slack] / 5.0)) * 5}]
        dict incr histogram "[hold_end_kind [get_property $end endpoint]] $bin"
    }
    foreach key [lsort -dictionary [dict keys $histogram]] {
        puts [format "hold %-4s %-8s from %4d ps: %6d ends" $corner {*}$key [dict get $histogram $key]]
    }
}

puts "Clock skew before repair"
report_clock_skew
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min

# REPAIR
repair_timing_helper {*}$::env(DLC_HOLD_REPAIR_ARGS)
detailed_placement
check_placement -verbose
estimate_parasitics -placement

puts "Clock skew after repair"
report_clock_skew
report_clock_skew -hold
