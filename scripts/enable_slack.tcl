# Worst setup slack from the datapath enable's flag registers to every unit
# they stop, at the slow corner with the functional constraints.
# Run with openroad after the design is loaded and timed (see scripts/enable_slack.sh).
set units {u_grid u_rotate u_ifft u_egress u_order u_control}
set flags [get_cells u_enable/*]
if {[llength $flags] == 0} {
    puts "FAIL no flag registers found under u_enable"
    exit 1
}

set paths [find_timing_paths -from $flags -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
if {[llength $paths] == 0} {
    puts "FAIL no timed path starts at the flag registers"
    exit 1
}

set worst [dict create]
set count [dict create]
foreach path $paths {
    set pin [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    set unit [lindex [split $pin /] 0]
    if {![dict exists $worst $unit] || $slack < [dict get $worst $unit]} {
        dict set worst $unit $slack
    }
    dict incr count $unit
}

set failures 0
puts [format "%-10s %10s %10s" unit endpoints "slack ps"]
foreach unit [lsort [dict keys $worst]] {
    set slack [dict get $worst $unit]
    puts [format "%-10s %10d %10.1f" $unit [dict get $count $unit] $slack]
    if {$slack < 0} {
        incr failures
    }
}
foreach unit {u_grid u_rotate u_ifft u_egress} {
    if {![dict exists $worst $unit]} {
        puts "FAIL no path from the flags reaches $unit"
        incr failures
    }
}
if {$failures > 0} {
    puts "enable slack: $failures units below zero or unreached"
    exit 1
}
puts "enable slack: non-negative in every unit"
