set script_dir [file dirname [info script]]
source $script_dir/load_design.tcl
set count [expr {[info exists ::env(PATH_COUNT)] ? $::env(PATH_COUNT) : 20}]
set prefix [expr {[info exists ::env(PATH_PREFIX)] ? $::env(PATH_PREFIX) : "u_ifft/"}]

# CLOCK GATE OF A SINK
# The first clock gate met walking up the tree from a clock pin, or the root.
proc clock_gate {clock_pin} {
    set net [[sta::sta_to_db_pin $clock_pin] getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return root
        }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            return [string map {\\ {}} [$inst getName]]
        }
        set net [[$inst findITerm A] getNet]
    }
    return root
}

proc clock_pin {pin} {
    get_pins -of_objects [get_cells -of_objects $pin] -filter "lib_pin_name == CLK"
}

# WORST PATHS INSIDE THE UNIT
# One path per end, worst first. The ends are listed before any arrival is
# read, because reading one can free the searched paths.
set ends {}
set paths [find_timing_paths -path_delay max -group_path_count 20000 -endpoint_path_count 1 -sort_by_slack]
foreach path $paths {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    if {[string match $prefix* [get_full_name $end]] && [string match $prefix* [get_full_name $start]]} {
        lappend ends [list [get_property $path slack] $start $end]
    }
}
set table {}
foreach entry $ends {
    lassign $entry slack start end
    set launch_pin [clock_pin $start]
    set capture_pin [clock_pin $end]
    if {[llength $launch_pin] != 1 || [llength $capture_pin] != 1} {
        continue
    }
    lappend table [list $slack [get_property $launch_pin arrival_max_rise] [get_property $capture_pin arrival_max_rise] \
        [clock_gate $launch_pin] [clock_gate $capture_pin] [get_full_name [get_cells -of_objects $start]] \
        [get_full_name [get_cells -of_objects $end]]]
    if {[llength $table] == $count} {
        break
    }
}
if {[llength $table] < $count} {
    puts "[llength $paths] paths searched"
    error "only [llength $table] paths inside $prefix"
}

# TABLE
puts "worst $count setup paths inside $prefix at $::env(CHECK_CORNER), parasitics $parasitics"
puts [format "%8s %8s %8s %8s  %-34s %-34s %s" slack launch capture skew "launch gate" "capture gate" "start -> end"]
set sum 0.0
set worst 0.0
foreach row $table {
    lassign $row slack launch capture launch_gate capture_gate start finish
    set skew [expr {$capture - $launch}]
    set sum [expr {$sum + abs($skew)}]
    set worst [expr {max($worst, abs($skew))}]
    puts [format "%8.1f %8.1f %8.1f %8.1f  %-34s %-34s %s -> %s" $slack $launch $capture $skew $launch_gate $capture_gate $start $finish]
}
puts [format "mean |capture - launch| %.1f ps, largest %.1f ps" [expr {$sum / [llength $table]}] $worst]
