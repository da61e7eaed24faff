set script_dir [file dirname [info script]]
source $script_dir/load_design.tcl
set failures 0

proc fail {message} {
    global failures
    incr failures
    puts "FAIL $message"
}

# FLAG REGISTERS
set flags [get_cells -quiet -filter "ref_name =~ SDF*" u_enable/*]
if {[llength $flags] == 0} {
    puts "FAIL no flag registers found under u_enable"
    exit 1
}

# PATHS FROM THE FLAGS
# One path to each end. The count is capped, and a result at the cap means
# that ends were dropped, so it fails.
set path_limit 200000
set paths [find_timing_paths -from $flags -path_delay max -group_path_count $path_limit \
    -endpoint_path_count 1 -unique_paths_to_endpoint]
if {[llength $paths] == 0} {
    puts "FAIL no timed path starts at the flag registers"
    exit 1
}
if {[llength $paths] >= $path_limit} {
    fail "$path_limit paths found, the search was cut short"
}

# ENDS BY UNIT AND KIND
# Scan inputs are left out, because the chain neighbours of a flag are no
# stop of the datapath.
set kinds {register gate memory}
set worst [dict create]
set count [dict create]
set worst_end [dict create]
set skipped 0
foreach path $paths {
    set pin [get_property $path endpoint]
    set name [get_full_name $pin]
    set port [get_property $pin lib_pin_name]
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match SDF* $cell] && $port eq "D"} {
        set kind register
    } elseif {[string match ICG* $cell] && $port eq "ENA"} {
        set kind gate
    } elseif {[string match fake* $cell] && $port in {ce_in we_in ren_in wen_in}} {
        set kind memory
    } else {
        incr skipped
        continue
    }
    set unit [lindex [split $name /] 0]
    set slack [get_property $path slack]
    dict incr count $unit,$kind
    dict incr count $unit
    if {![dict exists $worst $unit,$kind] || $slack < [dict get $worst $unit,$kind]} {
        dict set worst $unit,$kind $slack
    }
    if {![dict exists $worst $unit] || $slack < [dict get $worst $unit]} {
        dict set worst $unit $slack
        dict set worst_end $unit $name
    }
}

# TABLE
# Printed, and kept for the report file below.
set report {}
proc show {line} {
    global report
    puts $line
    lappend report $line
}
show "enable slack at $::env(CHECK_CORNER), $::env(CHECK_SDC), parasitics $parasitics,\
    [expr {$clock_tree_built ? "propagated clocks" : "ideal clocks (no clock tree)"}]"
show "[llength $flags] flag registers, [llength $paths] ends reached, $skipped of them scan inputs or other pins"
show ""
show [format "%-10s %16s %16s %16s %10s  %s" unit "registers" "clock gates" "memory enables" "worst ps" "worst end"]
set units [lsort -unique [concat {u_grid u_rotate u_ifft u_egress} [lmap key [dict keys $worst] {lindex [split $key ,] 0}]]]
foreach unit $units {
    set columns {}
    foreach kind $kinds {
        if {[dict exists $count $unit,$kind]} {
            lappend columns [format "%5d %9.1f" [dict get $count $unit,$kind] [dict get $worst $unit,$kind]]
        } else {
            lappend columns [format "%5d %9s" 0 -]
        }
    }
    if {[dict exists $worst $unit]} {
        show [format "%-10s %16s %16s %16s %10.1f  %s" $unit {*}$columns [dict get $worst $unit] [dict get $worst_end $unit]]
    } else {
        show [format "%-10s %16s %16s %16s %10s" $unit {*}$columns -]
    }
}
show ""

# REPORT FILE
# The table and the worst path from the flags into each unit.
set file [open $::env(CHECK_WORK)/enable_slack.rpt w]
puts $file "# Written by make enable-slack (scripts/enable_slack.tcl). Do not edit."
puts $file [join $report \n]
foreach unit $units {
    if {![dict exists $worst_end $unit]} continue
    with_output_to_variable path [list report_checks -from $flags -to [get_pins [dict get $worst_end $unit]] \
        -path_delay max -format full_clock_expanded -digits 1]
    puts $file "worst path into $unit"
    puts $file $path
}
close $file

# VERDICT
foreach unit $units {
    if {![dict exists $worst $unit]} {
        fail "no path from the flags reaches $unit"
    } elseif {[dict get $worst $unit] < 0} {
        fail [format "%s misses by %.1f ps at %s" $unit [expr {-[dict get $worst $unit]}] [dict get $worst_end $unit]]
    } else {
        puts [format "ok   %-10s %8.1f ps" $unit [dict get $worst $unit]]
    }
}
if {$failures > 0} {
    puts "enable slack: $failures failures"
    exit 1
}
puts "enable slack: non-negative in every unit"
