set block [ord::get_db_block]
set ::dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($::dbu)}]
set core_bottom [expr {[$core yMin] / double($::dbu)}]
set core_right [expr {[$core xMax] / double($::dbu)}]
set core_top [expr {[$core yMax] / double($::dbu)}]

# STRIP ZONES
# The west block holds the clock, register bank, control, enable and ingress
# logic. The egress logic takes the east end. Pin channels carry the capture
# and address registers of the memories that face them.
set west_block $::env(WEST_BLOCK_WIDTH)
set egress_block $::env(EGRESS_BLOCK_WIDTH)
set channel_list $::env(CHANNEL_LIST)
set channel_grid $::env(CHANNEL_GRID)
set channel_delay $::env(CHANNEL_DELAY)
set channel_prefix $::env(CHANNEL_PREFIX)

# MACROS BY NAME
set expected {
    u_order/u_staging/u_macro u_order/u_list/u_macro
    u_grid/u_grid0/u_macro u_grid/u_grid1/u_macro
    u_ifft/u_delay7/u_macro u_ifft/u_delay8/u_macro u_ifft/u_delay9/u_macro
    u_ifft/u_delay10/u_macro u_ifft/u_delay11/u_macro u_egress/u_prefix/u_macro
}
set ::macros {}
foreach name $expected {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        utl::error FLW 1 "Macro $name is missing from the netlist."
    }
    dict set ::macros $name $inst
}
set found 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        incr found
    }
}
if {$found != [llength $expected]} {
    utl::error FLW 2 "The netlist has $found macros, the floorplan places [llength $expected]."
}

proc macro_width {name} {
    set master [[dict get $::macros $name] getMaster]
    return [expr {[$master getWidth] / double($::dbu)}]
}

proc macro_height {name} {
    set master [[dict get $::macros $name] getMaster]
    return [expr {[$master getHeight] / double($::dbu)}]
}

# The pins of every memory lie on its west edge in R0 and on its east edge in MY.
# place_macro moves a memory onto the M4 tracks of its pins, which can push
# it past the core's top edge by a fraction of a track. Such a memory is
# placed again one track lower.
proc place_memory {name x y orientation} {
    set inst [dict get $::macros $name]
    for {set try 0} {$try < 4} {incr try} {
        place_macro -macro_name $name -location [list $x $y] -orientation $orientation
        if {[[$inst getBBox] yMax] <= [[[ord::get_db_block] getCoreArea] yMax]} {
            break
        }
        $inst setPlacementStatus PLACED
        set y [expr {$y - 0.048}]
    }
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    utl::report [format "Placed %s at %.3f %.3f %s" $name \
        [expr {[$box xMin] / double($::dbu)}] [expr {[$box yMin] / double($::dbu)}] $orientation]
}

# NORTH ROW, WEST TO EAST
# Staging faces the ingress. The list faces the channel between it and
# staging. The grids face each other across one channel, where the writes
# arrive and the read data are captured for the expansion below them.
set x [expr {$core_left + $west_block}]
foreach {name orientation gap} [list \
        u_order/u_staging/u_macro R0 $channel_list \
        u_order/u_list/u_macro R0 0 \
        u_grid/u_grid0/u_macro MY $channel_grid \
        u_grid/u_grid1/u_macro R0 0] {
    set y [expr {$core_top - [macro_height $name]}]
    place_memory $name $x $y $orientation
    set x [expr {$x + [macro_width $name] + $gap}]
}
set north_east $x

# SOUTH ROW, EAST TO WEST
# The prefix buffer and the stage 11 delay share the channel next to the
# egress. Stages 9 and 10 share the next one. The stage 7 and 8 delays stand
# in one column that faces the flop stages to the west. The narrower stage 7
# memory is pushed east in the column, so the notch beside it opens to the
# west and leaves no closed pocket of short rows.
set x [expr {$core_right - $egress_block}]
foreach {name orientation gap} [list \
        u_egress/u_prefix/u_macro R0 $channel_prefix \
        u_ifft/u_delay11/u_macro MY 0 \
        u_ifft/u_delay10/u_macro R0 $channel_delay \
        u_ifft/u_delay9/u_macro MY 0] {
    set x [expr {$x - [macro_width $name]}]
    place_memory $name $x $core_bottom $orientation
    set x [expr {$x - $gap}]
}
set column [expr {max([macro_width u_ifft/u_delay8/u_macro], [macro_width u_ifft/u_delay7/u_macro])}]
set x [expr {$x - $column}]
place_memory u_ifft/u_delay8/u_macro $x $core_bottom R0
place_memory u_ifft/u_delay7/u_macro [expr {$x + $column - [macro_width u_ifft/u_delay7/u_macro]}] \
    [expr {$core_bottom + [macro_height u_ifft/u_delay8/u_macro]}] R0
set south_west $x

# The rotation and the flop stages of the transform need the full height
# between the two rows.
set middle [expr {$south_west - $north_east}]
utl::report "Full-height middle zone: [format %.1f $middle] um"
if {$middle < 20.0} {
    utl::error FLW 3 "The middle zone is [format %.1f $middle] um wide; the core is too narrow."
}
