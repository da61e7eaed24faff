set platform $::env(PLATFORM_DIR)
set column_width [expr {[info exists ::env(ZONE_COLUMN)] ? $::env(ZONE_COLUMN) : 20.0}]

# LIBRARIES
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_256x256 fakeram_256x128 fakeram_256x64 fakeram7_128x64 fakeregfile_64x64} {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(ZONE_DEF)

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / $dbu}]
set core_x1 [expr {[$core xMax] / $dbu}]
set core_y0 [expr {[$core yMin] / $dbu}]
set core_y1 [expr {[$core yMax] / $dbu}]
set columns [expr {int(ceil(($core_x1 - $core_x0) / $column_width))}]

# ROW AREA BY COLUMN
# Rows stop at the memories' halos, so the free area of a column is the row
# area that lies in it.
for {set column 0} {$column < $columns} {incr column} {
    set free($column) 0.0
    set used($column) 0.0
}
foreach row [$block getRows] {
    set box [$row getBBox]
    set x0 [expr {[$box xMin] / $dbu}]
    set x1 [expr {[$box xMax] / $dbu}]
    set height [expr {([$box yMax] - [$box yMin]) / $dbu}]
    for {set column 0} {$column < $columns} {incr column} {
        set left [expr {$core_x0 + $column * $column_width}]
        set right [expr {$left + $column_width}]
        set overlap [expr {min($x1, $right) - max($x0, $left)}]
        if {$overlap > 0} {
            set free($column) [expr {$free($column) + $overlap * $height}]
        }
    }
}

# CELL AREA BY COLUMN
# Taps and fill count as used, as they do for the placer. Each cell counts
# in the column that holds its centre.
set memories {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[$master getType] eq "BLOCK"} {
        lappend memories [list [$inst getName] [expr {[$box xMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
        continue
    }
    set width [expr {[$master getWidth] / $dbu}]
    set height [expr {[$master getHeight] / $dbu}]
    set centre [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set column [expr {min($columns - 1, max(0, int(($centre - $core_x0) / $column_width)))}]
    set used($column) [expr {$used($column) + $width * $height}]
}

puts [format "%-16s %10s %10s %8s" "column (um)" "rows um2" "cells um2" "density"]
for {set column 0} {$column < $columns} {incr column} {
    set left [expr {$core_x0 + $column * $column_width}]
    set density [expr {$free($column) > 0 ? 100.0 * $used($column) / $free($column) : 0.0}]
    puts [format "%6.1f - %6.1f  %10.0f %10.0f %7.1f%%" $left [expr {min($core_x1, $left + $column_width)}] \
        $free($column) $used($column) $density]
}

# MIDDLE ZONE
# The full-height zone between the last north memory and the first south
# memory, where the rotation and the first transform stages sit.
set north_end $core_x0
set south_start $core_x1
foreach memory $memories {
    lassign $memory name x0 x1 y1
    if {$y1 > $core_y1 - 1.0} {
        set north_end [expr {max($north_end, $x1)}]
    } else {
        set south_start [expr {min($south_start, $x0)}]
    }
}
set zone_free 0.0
set zone_used 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set overlap [expr {min([$box xMax] / $dbu, $south_start) - max([$box xMin] / $dbu, $north_end)}]
    if {$overlap > 0} {
        set zone_free [expr {$zone_free + $overlap * ([$box yMax] - [$box yMin]) / $dbu}]
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        continue
    }
    set box [$inst getBBox]
    set centre [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    if {$centre >= $north_end && $centre < $south_start} {
        set zone_used [expr {$zone_used + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / $dbu / $dbu}]
    }
}
puts [format "middle zone %.1f - %.1f um: density %.1f%% (%.0f of %.0f um2)" $north_end $south_start \
    [expr {100.0 * $zone_used / $zone_free}] $zone_used $zone_free]

# WIRE LENGTH
# Half-perimeter of every signal net's pins, the placement's own measure.
set wire 0.0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
        continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0}]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0}]
    }
    if {[llength $xs] > 1} {
        set wire [expr {$wire + ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
            + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
    }
}
puts [format "half-perimeter wire length %.0f um" $wire]
