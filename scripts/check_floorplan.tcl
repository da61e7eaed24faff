# openroad -exit scripts/check_floorplan.tcl, with CHECK_DEF set to a placed DEF
set platform $::env(PLATFORM_DIR)
set def_file $::env(CHECK_DEF)
set config_file [expr {[info exists ::env(CHECK_CONFIG)] ? $::env(CHECK_CONFIG) : "flow/config.mk"}]
set failures 0

proc fail {message} {
    global failures
    incr failures
    puts "FAIL $message"
}

proc pass {message} {
    puts "ok   $message"
}

# LIBRARIES
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_256x256 fakeram_256x128 fakeram_256x64 fakeram7_128x64 fakeregfile_64x64} {
    read_lef $platform/lef/$macro.lef
}
read_def $def_file

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_width [expr {([$core xMax] - [$core xMin]) / double($dbu)}]
set core_height [expr {([$core yMax] - [$core yMin]) / double($dbu)}]

# FLOW SETTINGS
set settings [dict create]
set handle [open $config_file]
foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*)$} $line -> name value]} {
        dict set settings $name [string trim $value]
    }
}
close $handle

if {[dict exists $settings MAX_ROUTING_LAYER] && [dict get $settings MAX_ROUTING_LAYER] eq "M7"} {
    pass "signals are routed on M7 at most"
} else {
    fail "MAX_ROUTING_LAYER must be M7"
}

# OUTLINE
set aspect [expr {$core_width / $core_height}]
if {$aspect >= 2.7 && $aspect <= 3.3} {
    pass [format "core %.1f x %.1f um, aspect %.2f" $core_width $core_height $aspect]
} else {
    fail [format "core aspect %.2f is not a 3:1 strip" $aspect]
}

# UTILIZATION
# The core is sized from the synthesized area at 54%, so the placed cells
# before repair must sit close to that figure.
set cell_area 0.0
set macro_area 0.0
set flop_count 0
set scan_count 0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / double($dbu)}]
    if {[$master getType] eq "BLOCK"} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
        continue
    }
    if {[$master getType] ne "CORE"} {
        continue
    }
    set name [$master getName]
    if {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[string match DFF* $name]} {
        incr flop_count
    }
    if {[string match SDF* $name]} {
        incr scan_count
    }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
set low [expr {[info exists ::env(CHECK_UTIL_LOW)] ? $::env(CHECK_UTIL_LOW) : 50.0}]
set high [expr {[info exists ::env(CHECK_UTIL_HIGH)] ? $::env(CHECK_UTIL_HIGH) : 66.0}]
if {$utilization >= $low && $utilization <= $high} {
    pass [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2)" $utilization $cell_area $macro_area]
} else {
    fail [format "utilization %.1f%% outside %.0f to %.0f%%" $utilization $low $high]
}

# MACROS
if {[llength $macros] == 10} {
    pass "ten macros"
} else {
    fail "[llength $macros] macros, ten expected"
}
set core_bottom [$core yMin]
set core_top [$core yMax]
foreach inst $macros {
    set name [$inst getName]
    set orientation [$inst getOrient]
    set box [$inst getBBox]
    if {$orientation ne "R0" && $orientation ne "MY"} {
        fail "$name is in $orientation, only R0 and MY are allowed"
    }
    # Flush means within half a micron of the core edge, which the rows round.
    # A macro stacked directly on a flush one counts as flush.
    set tolerance [expr {$dbu / 2}]
    set flush [expr {abs([$box yMax] - $core_top) <= $tolerance || abs([$box yMin] - $core_bottom) <= $tolerance}]
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other ne $inst && abs([$other_box yMax] - [$box yMin]) <= $tolerance
                && abs([$other_box yMin] - $core_bottom) <= $tolerance
                && [$other_box xMin] <= [$box xMin] && [$other_box xMax] >= [$box xMax]} {
            set flush 1
        }
    }
    if {!$flush} {
        fail "$name is not flush with the north or south core edge"
    }
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax]} {
        fail "$name lies outside the core"
    }

    # keep-out in front of the pin edge
    set channel [expr {round($::env(CHECK_CHANNEL) * $dbu)}]
    if {$orientation eq "R0"} {
        set free_left [expr {[$box xMin] - $channel}]
        set free_right [$box xMin]
    } else {
        set free_left [$box xMax]
        set free_right [expr {[$box xMax] + $channel}]
    }
    foreach other $macros {
        if {$other eq $inst} {
            continue
        }
        set other_box [$other getBBox]
        set overlap_x [expr {[$other_box xMax] > $free_left && [$other_box xMin] < $free_right}]
        set overlap_y [expr {[$other_box yMax] > [$box yMin] && [$other_box yMin] < [$box yMax]}]
        if {$overlap_x && $overlap_y} {
            fail "[$other getName] lies in the $::env(CHECK_CHANNEL) um channel at the pins of $name"
        }
    }
}
if {$failures == 0} {
    pass "macro orientation, edges and pin channels"
}

# PINS
set x_left [$core xMin]
set x_right [$core xMax]
set width [expr {$x_right - $x_left}]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set layer ""
    foreach bpin [$bterm getBPins] {
        foreach pin_box [$bpin getBoxes] {
            set layer [[$pin_box getTechLayer] getName]
        }
    }
    if {[lsearch {M8 M9} $layer] >= 0 && [$bterm getSigType] eq "SIGNAL"} {
        fail "pin $name is on $layer, above the signal layers"
    }
    if {[$bterm getSigType] ne "SIGNAL" && [$bterm getSigType] ne "CLOCK"} {
        continue
    }
    if {[string match s_axis_* $name]} {
        if {$y < [$die yMax] - $dbu || $x > $x_left + $width / 3} {
            fail "pin $name is not on the north edge over the west third"
        }
    } elseif {[string match eg_* $name]} {
        if {$y > [$die yMin] + $dbu || $x < $x_right - $width / 4} {
            fail "pin $name is not on the south edge at the east end"
        }
    } else {
        if {$x > [$die xMin] + $dbu} {
            fail "pin $name is not on the west edge"
        }
    }
}
pass "pin sides checked"

# SCAN
# Every flop is a scan flop once the floorplan has swapped them.
if {$flop_count == 0 && $scan_count > 0} {
    pass "$scan_count scan flops, no plain flops"
} else {
    fail "$flop_count plain flops left beside $scan_count scan flops"
}
set chains 0
foreach index [lsort -integer [lmap i [lsearch -all -inline [lmap b [$block getBTerms] {$b getName}] scan_in*] {regsub {.*\[(\d+)\]} $i {\1}}]] {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] > 0} {
        incr chains
    }
}
set stitched [expr {[info exists ::env(CHECK_STITCHED)] && $::env(CHECK_STITCHED)}]
if {$chains == 16} {
    pass "16 scan inputs drive a chain"
} elseif {$stitched} {
    fail "$chains of 16 scan inputs drive a chain"
} else {
    puts "note scan chains are not stitched yet ($chains of 16 inputs connected)"
}

if {$failures > 0} {
    puts "floorplan check: $failures failures"
    exit 1
}
puts "floorplan check: passed"
