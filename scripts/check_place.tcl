# Holds a placed database to its constraints and supplies: no unconstrained
# end, no constraint that matches nothing, legal macros, every supply pin tied.
# Environment: PLATFORM_DIR, CHECK_DEF (placed DEF), CHECK_SDC.
set failures 0

proc fail {message} {
    global failures
    incr failures
    puts "FAIL $message"
}

# LIBRARIES AT THE SLOW CORNER
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {LVT RVT SLVT} {
    foreach kind {INVBUF SIMPLE AO OA SEQ} {
        read_liberty {*}[glob $lib_dir/asap7sc7p5t_${kind}_${vt}_SS_nldm_*.lib*]
    }
}
foreach macro {fakeram7_256x256 fakeram_256x128 fakeram_256x64 fakeram7_128x64 fakeregfile_64x64} {
    read_liberty $lib_dir/$macro.lib
}
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_256x256 fakeram_256x128 fakeram_256x64 fakeram7_128x64 fakeregfile_64x64} {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]

# CONSTRAINTS THAT MATCH NOTHING
# Each object query of the constraints is wrapped, so that an empty match
# fails here whatever the timer prints about it.
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command checked_$command
    proc $command {args} [string map [list COMMAND $command] {
        set found [checked_COMMAND {*}$args]
        if {[llength $found] == 0 && [lsearch -exact $args -quiet] < 0} {
            fail "constraint query matches nothing: COMMAND $args"
        }
        return $found
    }]
}
read_sdc $::env(CHECK_SDC)

# UNCONSTRAINED ENDS AND OTHER GAPS
set report_file [file join [file dirname $::env(CHECK_DEF)] check_setup.[file rootname [file tail $::env(CHECK_SDC)]].txt]
check_setup -verbose > $report_file
set handle [open $report_file]
set gaps [string trim [read $handle]]
close $handle
if {$gaps ne ""} {
    fail "constraint gaps (see $report_file):"
    puts [join [lrange [split $gaps \n] 0 20] \n]
} else {
    puts "ok   no unconstrained end, unclocked register or loop"
}

# PLACEMENT AND MACROS
if {[catch {check_placement} message]} {
    fail "placement is not legal: $message"
} else {
    puts "ok   placement is legal"
}
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {![$inst isPlaced]} {
        fail "macro $name is not placed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name is outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        fail "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
        if {$other eq $inst} {
            continue
        }
        set other_box [$other getBBox]
        if {[$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin]
                && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
            fail "macro $name overlaps [$other getName]"
        }
    }
}
puts "ok   [llength $macros] macros checked"

# SUPPLIES
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
            incr unconnected
            if {$unconnected <= 5} {
                fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
            }
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        fail "supply net $net is not in one piece: $message"
    }
}
if {$unconnected == 0} {
    puts "ok   every supply pin is connected"
}

if {$failures > 0} {
    puts "placement check: $failures failures"
    exit 1
}
puts "placement check: passed"
