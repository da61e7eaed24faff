set platform $::env(PLATFORM_DIR)
set macro_names {fakeram7_256x256 fakeram_256x128 fakeram_256x64 fakeram7_128x64 fakeregfile_64x64}

# LIBERTY
# One corner per session, because several corners in one session mix their
# clock latencies. The memories have a typical view only, used at every corner.
if {[info exists ::env(CHECK_CORNER)]} {
    set lib_dir $platform/lib/NLDM
    set corner $::env(CHECK_CORNER)
    foreach vt {LVT RVT SLVT} {
        foreach {kind stamp} {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120 SEQ 220123} {
            set files [glob -nocomplain $lib_dir/asap7sc7p5t_${kind}_${vt}_${corner}_nldm_${stamp}.lib*]
            if {[llength $files] != 1} {
                error "no single $kind $vt library at $corner in $lib_dir"
            }
            read_liberty [lindex $files 0]
        }
    }
    foreach macro $macro_names {
        read_liberty $lib_dir/$macro.lib
    }
}

# LAYOUT
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_names {
    read_lef $platform/lef/$macro.lef
}
if {![file exists $::env(CHECK_DEF)]} {
    error "no layout at $::env(CHECK_DEF)"
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]

# CLOCK NETWORK
# The clock nets are walked from the clk port through buffers, inverters and
# clock gates, collecting the flop and memory clock pins. The tree counts as
# built once a buffer or inverter is met on the way.
set tree_cells 0
set clock_sinks {}
set seen {}
set nets [list [[$block findBTerm clk] getNet]]
while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
        continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] getType] eq "BLOCK" || [string match SDF* $master] || [string match DFF* $master]} {
            lappend clock_sinks $iterm
        } elseif {[string match ICG* $master]} {
            if {[[$iterm getMTerm] getName] eq "CLK"} {
                lappend nets [[$inst findITerm GCLK] getNet]
            }
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            incr tree_cells
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
}

# TIMING
# The constraints compute port budgets from the clock arrival once the tree
# is built, so that flag is set before they are read.
if {[info exists ::env(CHECK_SDC)]} {
    set clock_tree_built [expr {$tree_cells > 0}]
    read_sdc $::env(CHECK_SDC)
    if {$clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
    source $platform/setRC.tcl

    # PARASITICS
    # A SPEF is read when one is given. A DEF with detailed wires is
    # extracted, and one without is estimated from placement.
    set routed 0
    foreach net [$block getNets] {
        if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
            set routed 1
            break
        }
    }
    if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
        read_spef $::env(CHECK_SPEF)
        set parasitics "from $::env(CHECK_SPEF)"
    } elseif {$routed} {
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules
        set spef_file $::env(CHECK_WORK)/[file rootname [file tail $::env(CHECK_DEF)]].$::env(CHECK_CORNER).spef
        write_spef $spef_file
        read_spef $spef_file
        file delete $spef_file
        set parasitics "extracted from the routed wires"
    } else {
        estimate_parasitics -placement
        set parasitics "estimated from placement"
    }
}
