# MEMORY CLOCK PINS
# Each memory clock pin (25 fF) gets a buffer of its own beside it, first fed
# from the leaf net of the nearest flop on the same clock. Once the tree is
# timed, the buffer's input moves to the net up to four levels above that
# leaf, and the buffer takes the size, at which the memory clock arrives
# nearest its aim (MEMORY CLOCK TAPS below).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc pin_center {pin} {
    set box [$pin getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set memory_taps {}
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
    set nets [list $net]
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            break
        }
        set net [[[$driver getInst] findITerm A] getNet]
        lappend nets $net
    }
    $pin connect [lindex $nets 0]

    # The buffer stands west of a pin on a west edge and east of one on an east edge.
    set side [expr {[[$block findInst $name] getOrient] eq "MY" ? 1.5 : -1.5}]
    set location [list [expr {$x / double($dbu) + $side}] [expr {$y / double($dbu)}]]
    insert_buffer -load_pins [get_pins $name/$pin_name] \
        -buffer_cell BUFx4_ASAP7_75t_L -location $location \
        -buffer_name memory_clock_buffer_$index -net_name memory_clock_$index
    # The tool appends a number to the names given, so the buffer is found
    # as the driver of the memory pin.
    set buffer [[[$pin getNet] getFirstOutput] getInst]
    lappend memory_taps [list $name/$pin_name [$buffer getName] \
        "[[$nearest getInst] getName]/CLK" [lmap net $nets { $net getName }] [expr {$best / double($dbu)}]]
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

# INGRESS CLOCK LEAVES
# The port budgets count from the register nearest the mean clock arrival.
# Where the tree hangs the ingress unit's leaves late against it, each port
# register needs more hold delay on its input. With DLC_INGRESS_LEAVES set,
# every leaf buffer that drives an ingress register is tried on the nets up
# to three levels above its input, at three sizes, and kept where its
# sinks' mean arrival comes nearest the mean of all registers, never later
# than it stood. The release does not take it (runs/release-2.1.rst).
if {$::env(DLC_INGRESS_LEAVES)} {
    set db [ord::get_db]
    set registers_mean 0.0
    set register_pins [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*" *] -filter "lib_pin_name == CLK"]
    foreach pin $register_pins {
        set registers_mean [expr {$registers_mean + [get_property $pin arrival_max_rise]}]
    }
    set registers_mean [expr {$registers_mean / [llength $register_pins]}]
    set leaves {}
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*" u_ingress/*] -filter "lib_pin_name == CLK"] {
        set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
        if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
            dict set leaves [[$driver getInst] getName] 1
        }
    }
    foreach leaf [dict keys $leaves] {
        set instance [$block findInst $leaf]
        set input [$instance findITerm A]
        set sinks [lmap iterm [[[$instance findITerm Y] getNet] getITerms] {
            if {[$iterm isOutputSignal]} continue
            get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }]
        set nets [list [$input getNet]]
        for {set level 0} {$level < 3} {incr level} {
            set driver [[lindex $nets end] getFirstOutput]
            if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
            lappend nets [[[$driver getInst] findITerm A] getNet]
        }
        set start_net [lindex $nets 0]
        set start_cell [[$instance getMaster] getName]
        set best {}
        foreach net $nets {
            $input disconnect
            $input connect $net
            foreach cell {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} {
                $instance swapMaster [$db findMaster $cell]
                estimate_parasitics -placement
                set arrival [expr {[tcl::mathop::+ {*}[lmap pin $sinks { get_property $pin arrival_max_rise }]] / [llength $sinks]}]
                if {$net eq $start_net && $cell eq $start_cell} { set before $arrival }
                if {![llength $best] || abs($arrival - $registers_mean) < abs([lindex $best 2] - $registers_mean)} {
                    set best [list $net $cell $arrival]
                }
            }
        }
        lassign $best net cell arrival
        if {[info exists before] && $arrival > $before} {
            lassign [list $start_net $start_cell $before] net cell arrival
        }
        $input disconnect
        $input connect $net
        $instance swapMaster [$db findMaster $cell]
        estimate_parasitics -placement
        utl::report [format "Ingress leaf %s on %s, %d levels up, by %s: its %d sinks at %.1f ps at SS, mean of all registers %.1f" \
            $leaf [$net getName] [lsearch -exact $nets $net] $cell [llength $sinks] $arrival $registers_mean]
        unset -nocomplain before
    }
}

# MEMORY CLOCK TAPS
# A memory's inputs miss hold when its clock comes late against the registers
# that launch into them, so each memory clock aims DLC_MEMORY_CLOCK_LEAD ps at
# SS ahead of the earliest of those registers. It may not come more than
# DLC_MEMORY_SKEW_AIM ps ahead of the latest register of the design, which
# keeps the skew over registers and memory clock pins under the limit. A
# step up the tree moves a memory clock by 30 to 90 ps, and the size of its
# buffer by 5 to 20 ps, so each pair of level and size is timed and the one
# whose arrival comes nearest the aim is kept.
set lead $::env(DLC_MEMORY_CLOCK_LEAD)
set skew_aim $::env(DLC_MEMORY_SKEW_AIM)
set db [ord::get_db]
set latest 0.0
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*" *] \
        -filter "lib_pin_name == CLK"] {
    set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
}
foreach tap $memory_taps {
    lassign $tap memory_pin buffer flop_pin nets distance
    set memory [file dirname $memory_pin]
    set clock_name [file tail $memory_pin]

    # The register file's read and write ports have clocks of their own.
    set inputs {}
    foreach pin [get_pins -of_objects [get_cells $memory] -filter "direction == input"] {
        set name [get_property $pin lib_pin_name]
        if {[regexp {clk$} $name] || ($clock_name in {rclk wclk} && [string index $name 0] ne [string index $clock_name 0])} {
            continue
        }
        lappend inputs $pin
    }
    set launches {}
    foreach start [get_fanin -to $inputs -startpoints_only -flat] {
        if {![catch {get_property $start lib_pin_name} name] && $name eq "CLK"} {
            lappend launches [get_property $start arrival_max_rise]
        }
    }
    if {![llength $launches]} {
        utl::error FLW 21 "No register launches into $memory."
    }
    set earliest [tcl::mathfunc::min {*}$launches]
    set target [expr {max($earliest - $lead, $latest - $skew_aim)}]

    set instance [$block findInst $buffer]
    set input [$instance findITerm A]
    set best {}
    foreach net [lrange $nets 0 4] {
        $input disconnect
        $input connect [$block findNet $net]
        foreach cell {BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L} {
            $instance swapMaster [$db findMaster $cell]
            estimate_parasitics -placement
            set arrival [get_property [get_pins $memory_pin] arrival_max_rise]
            if {![llength $best] || abs($arrival - $target) < abs([lindex $best 2] - $target)} {
                set best [list $net $cell $arrival]
            }
        }
    }
    lassign $best net cell arrival
    $input disconnect
    $input connect [$block findNet $net]
    $instance swapMaster [$db findMaster $cell]
    estimate_parasitics -placement
    utl::report [format "Hung %s on %s, %d levels above the leaf of %s (%.1f um away), by %s: %.1f ps at SS, aim %.1f, earliest of %d launching registers %.1f, latest register %.1f" \
        $memory_pin $net [lsearch -exact $nets $net] $flop_pin $distance $cell \
        [get_property [get_pins $memory_pin] arrival_max_rise] $target [llength $launches] $earliest $latest]
}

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
source [file join [file dirname [info script]] port_hold.tcl]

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

# SPARE FLOPS
foreach inst $::spare_flops {
    $inst setDoNotTouch 1
}

# REPAIR
repair_timing_helper {*}$::env(DLC_HOLD_REPAIR_ARGS)
detailed_placement
check_placement -verbose
estimate_parasitics -placement

puts "Clock skew after repair"
report_clock_skew
report_clock_skew -hold
