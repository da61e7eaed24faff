set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set root $::env(DLC_ROOT)

# PLAN
set groups 0
set kinds {}
set plan_file [open $::env(DLC_SPARE_PLAN)]
foreach line [split [read $plan_file] "\n"] {
    set line [string trim [lindex [split $line "#"] 0]]
    if {$line eq ""} {
        continue
    }
    switch -- [lindex $line 0] {
        groups { set groups [lindex $line 1] }
        tie { set tie_master [$db findMaster [lindex $line 1]] }
        spare { lappend kinds [lrange $line 1 3] }
        default { utl::error FLW 40 "Spare plan: unknown line '$line'." }
    }
}
close $plan_file
if {$groups == 0 || ![info exists tie_master] || $tie_master eq "NULL" || ![llength $kinds]} {
    utl::error FLW 41 "Spare plan $::env(DLC_SPARE_PLAN) gives no groups, tie cell or kinds."
}

# SITES
# Every placed standard cell goes to the site script, which draws the
# groups over the logic by density.
set cells_file $::env(RESULTS_DIR)/spare_cells.txt
set memories_file $::env(RESULTS_DIR)/spare_memories.txt
set sites_file $::env(RESULTS_DIR)/spare_sites.txt
set cells_out [open $cells_file w]
set memories_out [open $memories_file w]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[$master getType] eq "BLOCK"} {
        puts $memories_out [format "%.3f %.3f %.3f %.3f" [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
            [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    } elseif {[$master getType] eq "CORE" && ![string match TAPCELL* [$master getName]]} {
        puts $cells_out [format "%.3f %.3f" [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
}
close $cells_out
close $memories_out
puts [exec python3 $root/scripts/spare_sites.py $cells_file --memories $memories_file --groups $groups \
    --reach $::env(DLC_SPARE_REACH) --seed $::env(DLC_SPARE_SEED) --output $sites_file]

set sites {}
set in [open $sites_file]
foreach line [split [string trim [read $in]] "\n"] {
    lappend sites $line
}
close $in

# GROUPS
# The inputs of a group's spares share one tie cell of the group. The
# flop's clock is on the clock net, so the tree builder takes it as a sink
# and a metal-only change needs no new clock wire. Outputs stay open. The
# cells stand side by side at the group's site, and detailed placement
# legalizes them there.
set clock_net [[$block findBTerm clk] getNet]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set created 0
for {set group 0} {$group < $groups} {incr group} {
    lassign [lindex $sites $group] site_x site_y
    set prefix [format "spare_g%03d" $group]
    set x [expr {round($site_x * $dbu)}]
    set y [expr {round($site_y * $dbu)}]

    set tie [odb::dbInst_create $block $tie_master ${prefix}_tie]
    set tie_net [odb::dbNet_create $block ${prefix}_tie_lo]
    [$tie findITerm L] connect $tie_net
    set members [list $tie]

    foreach kind $kinds {
        lassign $kind name master_name count
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            utl::error FLW 42 "Spare plan names $master_name, which no library holds."
        }
        for {set i 0} {$i < $count} {incr i} {
            set inst [odb::dbInst_create $block $master ${prefix}_${name}_$i]
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] in {POWER GROUND} || [$iterm isOutputSignal]} {
                    continue
                }
                if {[$mterm getSigType] eq "CLOCK" || [$mterm getName] eq "CLK"} {
                    $iterm connect $clock_net
                } else {
                    $iterm connect $tie_net
                }
            }
            lappend members $inst
        }
    }

    # Two rows of cells, centred on the site.
    set half [expr {([llength $members] + 1) / 2}]
    foreach row [list [lrange $members 0 [expr {$half - 1}]] [lrange $members $half end]] offset {0 1} {
        set width 0
        foreach inst $row {
            incr width [[$inst getMaster] getWidth]
        }
        set left [expr {$x - $width / 2}]
        foreach inst $row {
            $inst setLocation $left [expr {$y + $offset * $row_height}]
            $inst setPlacementStatus PLACED
            incr left [[$inst getMaster] getWidth]
        }
    }

    # Repair and the tree must keep every spare as it is. The flop is freed
    # for the tree builder, which stops on a clock sink it may not touch,
    # and fixed again after the tree (flow/cts_setup.tcl, flow/cts_repair.tcl).
    foreach inst $members {
        $inst setDoNotTouch 1
    }
    $tie_net setDoNotTouch 1
    incr created [llength $members]
}

global_connect
utl::report "Spares: $created cells in $groups groups"
