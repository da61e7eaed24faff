set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {LVT RVT SLVT} {
    foreach kind {INVBUF SIMPLE AO OA SEQ} {
        read_liberty {*}[glob $lib_dir/asap7sc7p5t_${kind}_${vt}_SS_nldm_*.lib*]
    }
}
foreach macro {fakeram7_256x256 fakeram_256x128 fakeram_256x64 fakeram7_128x64 fakeregfile_64x64} {
    read_liberty $lib_dir/$macro.lib
}
read_db $::env(REPORT_DB)
read_sdc $::env(REPORT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# TIMING
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 12 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# PATHS OF INTEREST
set gates [get_cells -filter "ref_name =~ ICG*" *]
set memories [get_cells -filter "ref_name =~ fake*" *]
report_checks -path_delay max -to [get_pins -of_objects $gates -filter "direction == input"] -format end -group_path_count 5
report_checks -path_delay max -through [get_pins -of_objects $memories -filter "direction == output"] -format end -group_path_count 5
report_checks -path_delay max -to [get_pins -of_objects $memories -filter "direction == input"] -format end -group_path_count 5
if {[llength [get_clocks -quiet clk_cfg]]} {
    report_checks -path_delay max -to [get_clocks clk_cfg] -format end -group_path_count 5
}

# CELLS
report_design_area
set counts {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    regexp {^([A-Z]+)} $master -> family
    if {[regexp {_75t_(L|R|SL)$} $master -> vt]} {
        dict incr counts vt_$vt
    }
    if {[string match SDFH* $master]} { dict incr counts scan_flops }
    if {[string match DFF* $master]} { dict incr counts plain_flops }
    if {[string match ICG* $master]} { dict incr counts clock_gates }
    if {[string match TAPCELL* $master]} { dict incr counts taps }
    if {[[$inst getMaster] getType] eq "BLOCK"} { dict incr counts macros }
    dict incr counts instances
}
dict for {name count} $counts {
    puts [format "%-12s %7d" $name $count]
}

# SCAN
set enable_nets {}
set chain_nets {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        dict incr enable_nets [[$inst findITerm SE] getNet]
        set scan_net [[$inst findITerm SI] getNet]
        if {$scan_net eq [[$inst findITerm QN] getNet]} {
            dict incr chain_nets unstitched
        }
    }
}
set largest [tcl::mathfunc::max {*}[dict values $enable_nets]]
puts "scan enable reaches the flops over [dict size $enable_nets] nets, at most $largest flops a net"
if {[dict exists $chain_nets unstitched]} {
    puts "[dict get $chain_nets unstitched] scan flops are not stitched"
}
