set out [lindex $argv 0]
set sdc [lindex $argv 1]
set sources [lrange $argv 2 end]
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set thread_count [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 8}]
file mkdir $out

set_thread_count $thread_count
set_flatten_separator /

# LIBRARIES
# LVT everywhere, with SLVT in the combinational libraries only. The RVT
# sequential library is read for the clock gate cell that the RTL places.
set cell_libs [list \
    $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib]
foreach vt {LVT SLVT} {
    lappend cell_libs $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    lappend cell_libs $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    lappend cell_libs $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    lappend cell_libs $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
set macro_libs {}
foreach macro {fakeram7_256x256 fakeram_256x128 fakeram_256x64 fakeram7_128x64 fakeregfile_64x64} {
    lappend macro_libs $lib_dir/$macro.lib
}
read_liberty {*}$cell_libs {*}$macro_libs

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
flow_source $platform/setRC.tcl

# CELLS
# DFFHQx4 has no scan twin, and every flop is swapped for SDFH after the
# floorplan. Scan flops, clock gates, latches, set/reset flops and RVT flops
# are left out.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_ASAP7* DFFLQ* DFFASRHQN* DHL* DLL* SDF* ICG*
    DFFHQN*_ASAP7_75t_R
}
set_tie_cells -per_port -z_outputs

# REGISTERS
# Registers keep their names and polarity for the equivalence check, and
# constant or equal registers stay so that the layout pairs with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CLOCK GATES
# The RTL places every clock gate with its test enable wired. Gates that
# synthesis would infer have their test enable tied low and would stop the
# scan shift, so none are inferred.
set_clock_gating -off

# DESIGN
# Overrides as name=value in SYNTH_PARAMETERS, such as TWIDDLE_MULTIPLIERS=4
set parameters {}
foreach setting [expr {[info exists ::env(SYNTH_PARAMETERS)] ? $::env(SYNTH_PARAMETERS) : {}}] { lappend parameters -parameter $setting }
read_rtl -top dlc {*}$parameters {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# Placement, the clock tree and scan cost time that the estimate does not
# see, so synthesis aims 5% later than the layout's derate.
set_timing_derate -late 1.10 -cell_delay

synthesize -effort high -stages $out/stages

# RESULTS
write_netlist $out/dlc.v
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 -group_path_count 20 > $out/paths.txt
