set script_dir [file dirname [info script]]
source $script_dir/load_design.tcl
set slvt_limit [expr {[info exists ::env(SLVT_LIMIT)] ? $::env(SLVT_LIMIT) : 25.0}]
set failures 0

proc fail {message} {
    global failures
    incr failures
    puts "FAIL $message"
}

# CELLS BY THRESHOLD VOLTAGE
# Taps, fill and decaps carry no logic, so they are not counted as cells.
set dbu [$block getDbUnitsPerMicron]
set counts [dict create L 0 R 0 SL 0]
set cell_area 0.0
set physical_area 0.0
set macro_area 0.0
set other 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / double($dbu)}]
    if {[$master getType] eq "BLOCK"} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
        set physical_area [expr {$physical_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} {
        dict incr counts $vt
    } else {
        incr other
    }
}
set cells [expr {[tcl::mathop::+ {*}[dict values $counts]] + $other}]

# SPARE CELLS
# Spares are counted as cells. The floorplan holds none yet, since they are
# placed after global placement, so there the plan's spares are added.
set spare_cells 0
set spare_area 0.0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        set master [$inst getMaster]
        incr spare_cells
        set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($dbu) / double($dbu)}]
    }
}
set spare_source "in the layout"
if {$spare_cells == 0 && [info exists ::env(SPARE_PLAN)]} {
    set spare_source "planned"
    set groups 0
    set group_masters {}
    set plan [open $::env(SPARE_PLAN)]
    foreach line [split [read $plan] "\n"] {
        set line [string trim [lindex [split $line "#"] 0]]
        switch -- [lindex $line 0] {
            groups { set groups [lindex $line 1] }
            tie { lappend group_masters [lindex $line 1] }
            spare { lappend group_masters {*}[lrepeat [lindex $line 3] [lindex $line 2]] }
        }
    }
    close $plan
    if {$groups == 0 || ![llength $group_masters]} {
        fail "the spare plan $::env(SPARE_PLAN) gives no groups or cells"
    }
    foreach name $group_masters {
        set master [[ord::get_db] findMaster $name]
        if {$master eq "NULL"} {
            fail "the spare plan names $name, which no library holds"
            continue
        }
        set spare_area [expr {$spare_area + $groups * [$master getWidth] * [$master getHeight] / double($dbu) / double($dbu)}]
    }
    set spare_cells [expr {$groups * [llength $group_masters]}]
    set cell_area [expr {$cell_area + $spare_area}]
    dict incr counts L $spare_cells
    incr cells $spare_cells
}

# UTILIZATION
# Cells, spares and memories over the core, as the floorplan notes size it,
# and with taps and fill added.
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set filled [expr {100.0 * ($cell_area + $macro_area + $physical_area) / $core_area}]

# TABLE
puts "cells of $::env(CHECK_DEF)"
puts ""
puts [format "%-28s %10s %8s" item value share]
foreach {vt label} {L LVT R RVT SL SLVT} {
    puts [format "%-28s %10d %7.1f%%" "$label cells" [dict get $counts $vt] [expr {100.0 * [dict get $counts $vt] / $cells}]]
}
if {$other} {
    puts [format "%-28s %10d %7.1f%%" "cells of no known Vt" $other [expr {100.0 * $other / $cells}]]
}
puts [format "%-28s %10d" "standard cells" $cells]
puts [format "%-28s %10d" "spare cells, $spare_source" $spare_cells]
puts [format "%-28s %10.1f" "spare area um2" $spare_area]
puts [format "%-28s %10.0f" "cell area um2" $cell_area]
puts [format "%-28s %10.0f" "memory area um2" $macro_area]
puts [format "%-28s %10.0f" "tap and fill area um2" $physical_area]
puts [format "%-28s %10.0f" "core area um2" $core_area]
puts [format "%-28s %9.1f%%" "utilization" $utilization]
puts [format "%-28s %9.1f%%" "utilization with taps, fill" $filled]
puts ""

# VERDICT
set slvt_share [expr {100.0 * [dict get $counts SL] / $cells}]
if {$other} {
    fail "$other cells have no Vt suffix, so the SLVT share cannot be judged"
}
if {$slvt_share > $slvt_limit} {
    fail [format "SLVT is %.1f%% of cells, the limit is %.1f%%" $slvt_share $slvt_limit]
} else {
    puts [format "ok   SLVT %.1f%% of cells, within %.1f%%" $slvt_share $slvt_limit]
}

# The starting utilization is judged on the floorplan, where the core holds
# the synthesized cells alone. Later stages add buffers, so their figure is
# reported only.
if {[info exists ::env(UTIL_MAX)]} {
    if {$utilization > $::env(UTIL_MAX)} {
        fail [format "utilization %.1f%% is over %.1f%%" $utilization $::env(UTIL_MAX)]
    } else {
        puts [format "ok   utilization %.1f%%, at most %.1f%%" $utilization $::env(UTIL_MAX)]
    }
}
if {[info exists ::env(UTIL_TARGET)]} {
    set target $::env(UTIL_TARGET)
    set tolerance [expr {[info exists ::env(UTIL_TOLERANCE)] ? $::env(UTIL_TOLERANCE) : 1.0}]
    if {abs($utilization - $target) > $tolerance} {
        fail [format "utilization %.1f%% is not within %.1f points of %.1f%%" $utilization $tolerance $target]
    } else {
        puts [format "ok   utilization %.1f%%, within %.1f points of %.1f%%" $utilization $tolerance $target]
    }
}

if {$failures > 0} {
    puts "cell check: $failures failures"
    exit 1
}
puts "cell check: passed"
