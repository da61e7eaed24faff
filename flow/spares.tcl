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

# The port buffers move beside their pins after this (port_buffers.tcl), so
# each pin stands for its buffer.
set pins_file $::env(RESULTS_DIR)/spare_pins.txt
set pins_out [open $pins_file w]
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        puts $pins_out [format "%.3f %.3f" [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
}
close $pins_out
set core [$block getCoreArea]
puts [exec python3 $root/scripts/spare_sites.py $cells_file --memories $memories_file --pins $pins_file \
    --core {*}[lmap edge [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {expr {$edge / double($dbu)}}] --groups $groups \
    --reach $::env(DLC_SPARE_REACH) --seed $::env(DLC_SPARE_SEED) --output $sites_file]

set sites {}
set in [open $sites_file]
foreach line [split [string trim [read $in]] "\n"] {
    lappend sites $line
}
close $in

# FREE ROW SPACE
# Row segments and the fixed cells in them (taps), by row. free_place
# returns the legal place nearest to the wanted left edge where a run of
# cells of the given width overlaps no tap and no spare placed before, or
# nothing.
set ::spare_segments {}
set ::spare_taken {}
set ::spare_site_width [[[lindex [$block getRows] 0] getSite] getWidth]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend ::spare_segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED} && [[$inst getMaster] getType] ne "BLOCK"} {
        set box [$inst getBBox]
        dict lappend ::spare_taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
}

proc free_place {row_y wanted width} {
    if {![dict exists $::spare_segments $row_y]} {
        return {}
    }
    set busy [expr {[dict exists $::spare_taken $row_y] ? [dict get $::spare_taken $row_y] : {}}]
    set best {}
    foreach segment [dict get $::spare_segments $row_y] {
        lassign $segment low high orient
        if {$high - $low < $width} {
            continue
        }
        set start [expr {min(max($wanted, $low), $high - $width)}]
        set start [expr {$low + ($start - $low) / $::spare_site_width * $::spare_site_width}]
        set found {}
        for {set step 0} {$step < 2000 && ![llength $found]} {incr step} {
            foreach candidate [list [expr {$start + $step * $::spare_site_width}] [expr {$start - $step * $::spare_site_width}]] {
                if {$candidate < $low || $candidate + $width > $high} {
                    continue
                }
                set clear 1
                foreach span $busy {
                    if {$candidate < [lindex $span 1] && $candidate + $width > [lindex $span 0]} {
                        set clear 0
                        break
                    }
                }
                if {$clear} {
                    set found $candidate
                    break
                }
            }
        }
        if {[llength $found] && (![llength $best] || abs($found - $wanted) < [lindex $best 2])} {
            set best [list $found $orient [expr {abs($found - $wanted)}]]
        }
    }
    return [lrange $best 0 1]
}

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

    # The cells stand in a block of five rows, about as wide as the flop,
    # centred on the site and fixed there on legal sites before detailed
    # placement, so that the logic is legalized around them. Left to the
    # legalizer, a group in a full pin channel lost its largest cells to
    # places up to 38 um away.
    set widths [lmap inst $members {[$inst getMaster] getWidth}]
    set order [lsort -integer -decreasing -indices $widths]
    set row_widths {0 0 0 0 0}
    set row_members {{} {} {} {} {}}
    foreach index $order {
        set row [lsearch -exact $row_widths [tcl::mathfunc::min {*}$row_widths]]
        lset row_widths $row [expr {[lindex $row_widths $row] + [lindex $widths $index]}]
        lset row_members $row [concat [lindex $row_members $row] [list [lindex $members $index]]]
    }
    # Rows next to a memory are cut by its halo, so the block moves up or
    # down by whole rows until every row has room within 2 um of the site.
    set middle [expr {min(max($y - 2 * $row_height, [$core yMin]), [$core yMax] - 5 * $row_height)}]
    set middle [expr {[$core yMin] + ($middle - [$core yMin]) / $row_height * $row_height}]
    set choice {}
    foreach shift {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8 9 -9 10 -10} {
        set bottom [expr {$middle + $shift * $row_height}]
        if {$bottom < [$core yMin] || $bottom + 5 * $row_height > [$core yMax]} {
            continue
        }
        set places {}
        set worst 0
        foreach row {0 1 2 3 4} {
            set row_y [expr {$bottom + $row * $row_height}]
            set width [lindex $row_widths $row]
            set place [free_place $row_y [expr {$x - $width / 2}] $width]
            if {![llength $place]} {
                set worst 1e12
                break
            }
            lappend places $place
            set worst [expr {max($worst, abs([lindex $place 0] - ($x - $width / 2)))}]
        }
        if {![llength $choice] || $worst < [lindex $choice 2]} {
            set choice [list $bottom $places $worst]
        }
        if {$worst <= 2 * $dbu} {
            break
        }
    }
    if {![llength $choice] || [lindex $choice 2] >= 1e12} {
        utl::error FLW 43 "No rows with room for spare group $group near ($site_x, $site_y) um."
    }
    lassign $choice bottom places
    foreach row {0 1 2 3 4} {
        set row_y [expr {$bottom + $row * $row_height}]
        set width [lindex $row_widths $row]
        lassign [lindex $places $row] left orient
        foreach inst [lindex $row_members $row] {
            $inst setOrient $orient
            $inst setLocation $left $row_y
            $inst setPlacementStatus FIRM
            incr left [[$inst getMaster] getWidth]
        }
        dict lappend ::spare_taken $row_y [list [expr {$left - $width}] $left]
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
