set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_256x256 fakeram_256x128 fakeram_256x64 fakeram7_128x64 fakeregfile_64x64} {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

# SPARE GROUPS
# Each group is drawn as an obstruction on M9 over its cells, in this
# session only, since the picture cannot highlight instances without a
# window.
set block [ord::get_db_block]
set groups {}
foreach inst [$block getInsts] {
    if {[regexp {^(spare_g[0-9]+)_} [$inst getName] -> group]} {
        set box [$inst getBBox]
        if {[dict exists $groups $group]} {
            lassign [dict get $groups $group] x0 y0 x1 y1
            dict set groups $group [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
        } else {
            dict set groups $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}
dict for {group box} $groups {
    lassign $box x0 y0 x1 y1
    set margin [expr {2 * [$block getDbUnitsPerMicron]}]
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M9] [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]
}

# USED SPARES
# A metal revision's picture frames the spares that its change took. The
# frames are hollow obstructions on M9, so they stand out from the filled
# marks of the groups.
if {[info exists ::env(PICTURE_USED)]} {
    set units [$block getDbUnitsPerMicron]
    set margin [expr {8 * $units}]
    set width [expr {$units}]
    set top [[ord::get_db_tech] findLayer M9]
    foreach name $::env(PICTURE_USED) {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "PICTURE_USED names $name, which the layout does not hold"
        }
        set box [$inst getBBox]
        set x0 [expr {[$box xMin] - $margin}]
        set y0 [expr {[$box yMin] - $margin}]
        set x1 [expr {[$box xMax] + $margin}]
        set y1 [expr {[$box yMax] + $margin}]
        odb::dbObstruction_create $block $top $x0 $y0 $x1 [expr {$y0 + $width}]
        odb::dbObstruction_create $block $top $x0 [expr {$y1 - $width}] $x1 $y1
        odb::dbObstruction_create $block $top $x0 $y0 [expr {$x0 + $width}] $y1
        odb::dbObstruction_create $block $top [expr {$x1 - $width}] $y0 $x1 $y1
    }
}

# The supply mesh hides everything under it. A congestion picture shows the
# placement's estimate of routing demand (RUDY) in place of the wires.
set options [list {Nets/Power false} {Nets/Ground false}]
if {[info exists ::env(PICTURE_CONGESTION)]} {
    gui::set_heatmap RUDY ShowLegend 1
    lappend options {Nets/Signal false} [list "Heat Maps/Estimated Congestion (RUDY)" true]
}
set arguments {}
foreach option $options {
    lappend arguments -display_option $option
}
save_image -width 1600 {*}$arguments $::env(PICTURE_PNG)
