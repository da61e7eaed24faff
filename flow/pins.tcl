# PIN PLAN
# Every signal pin keeps its edge, layer, shape and order from the abstract
# of release 1.1. Its place along the edge is the same fraction of the span
# that the plan gives its edge: the whole west edge, the north edge over the
# west block, and the south edge under the egress block. Chip integration
# moves its routes by the table in the integration notes.
source [file join [file dirname [info script]] pin_plan.tcl]

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set spans [dict create \
    west [list 0.0 $die_height] \
    north [list 0.0 [expr {$core_left + $::env(WEST_BLOCK_WIDTH)}]] \
    south [list [expr {$core_right - $::env(EGRESS_BLOCK_WIDTH)}] $die_width]]

# TRACKS
# Pins stand on their layer's tracks, two tracks apart at least, as in
# release 1.1.
proc track_pattern {layer_name direction} {
    set grid [[ord::get_db_block] findTrackGrid [[[ord::get_db] getTech] findLayer $layer_name]]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    if {$direction eq "x"} {
        lassign [$grid getGridPatternX 0] origin count step
    } else {
        lassign [$grid getGridPatternY 0] origin count step
    }
    list [expr {$origin / double($dbu)}] [expr {$step / double($dbu)}]
}

foreach edge {west north south} {
    lassign [dict get $spans $edge] low high
    set entries [lsort -real -index 5 [lsearch -all -inline -index 1 $::pin_plan $edge]]
    set layer [lindex $entries 0 2]
    lassign [track_pattern $layer [expr {$edge eq "west" ? "y" : "x"}]] origin step
    set previous -1e9
    set places {}
    foreach entry $entries {
        set along [expr {$low + [lindex $entry 5] * ($high - $low)}]
        set track [expr {round(($along - $origin) / $step)}]
        set track [expr {max($track, $previous + 2)}]
        lappend places $track
        set previous $track
    }

    # A run of pushed pins that passes the span's end is pushed back.
    set last [expr {int(floor(($high - $origin) / $step)) - 1}]
    for {set index [expr {[llength $places] - 1}]} {$index >= 0} {incr index -1} {
        if {[lindex $places $index] > $last} {
            lset places $index $last
        }
        set last [expr {[lindex $places $index] - 2}]
    }

    foreach entry $entries track $places {
        lassign $entry name edge layer pin_width pin_height
        set along [expr {$origin + $track * $step}]
        switch $edge {
            west { set location [list [expr {$pin_width / 2}] $along] }
            north { set location [list $along [expr {$die_height - $pin_height / 2}]] }
            south { set location [list $along [expr {$pin_height / 2}]] }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size [list $pin_width $pin_height]
    }
    utl::report [format "Placed %d pins on the %s edge from %.3f to %.3f um" [llength $entries] $edge \
        [expr {$origin + [lindex $places 0] * $step}] [expr {$origin + [lindex $places end] * $step}]]
}
