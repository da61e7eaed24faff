set platform $::env(PLATFORM_DIR)
set corners {slow SS fast FF}
source [file dirname [info script]]/libraries.tcl

read_db $::env(REPORT_DB)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

set ::clock_tree_built 1
source $::env(REPORT_SDC)
set_propagated_clock [all_clocks]

switch $::env(REPORT_PARASITICS) {
    placement { estimate_parasitics -placement }
    global { estimate_parasitics -global_routing }
    extract {
        # One rules file serves both corners.
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules
        write_spef $::env(REPORT_SPEF)
        foreach corner {slow fast} {
            read_spef -corner $corner $::env(REPORT_SPEF)
        }
    }
}

# SUMMARY BY CORNER
foreach corner {slow fast} {
    foreach check {max min} {
        set ends [find_timing_paths -path_delay $check -corner $corner -group_path_count 100000 -slack_max 0]
        set total 0.0
        foreach end $ends {
            set total [expr {$total + [get_property $end slack]}]
        }
        set worst [lindex [find_timing_paths -path_delay $check -corner $corner] 0]
        puts [format "summary %s %s worst %.1f tns %.1f failing %d at %s" $corner $check \
            [get_property $worst slack] $total [llength $ends] [get_full_name [get_property $worst endpoint]]]
    }
}

# REGISTER CLOCK ARRIVALS
# Registers only, as the port budgets count them: macros and clock gates are
# left out.
foreach clock {clk clk_cfg} {
    dict for {corner pins} [::clock_arrival::sinks $clock] {
        set pins [dict filter $pins script {pin time} {
            expr {![string match fake* [get_property [$pin instance] ref_name]]}
        }]
        set times [dict values $pins]
        set low [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        puts [format "arrival %s %s registers %d latency %.1f to %.1f mean %.1f spread %.1f" $clock $corner \
            [llength $times] $low $high [::clock_arrival::mean $pins] [expr {$high - $low}]]
    }
}
foreach corner {slow fast} {
    report_clock_skew -corner $corner -digits 1
    report_clock_skew -hold -corner $corner -digits 1
}

# PATHS
report_checks -path_delay max -corner slow -group_path_count 8 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -corner slow -group_path_count 4 -digits 1
report_checks -path_delay min -corner fast -group_path_count 8 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# CLOCK LATENCY
report_clock_latency -digits 1

# CELLS
report_design_area
set counts {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[string match TAPCELL* [$master getName]]} {
        dict incr counts taps
    } elseif {[$master isFiller] || [string match DECAP* [$master getName]]} {
        dict incr counts fill
    } elseif {[string match BUF* [$master getName]] || [string match HB* [$master getName]]} {
        dict incr counts buffers
    }
    dict incr counts instances
}
dict for {name count} $counts {
    puts [format "%-12s %7d" $name $count]
}
