set out [lindex $argv 0]
set top [lindex $argv 1]
set sources [lrange $argv 2 end]
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set thread_count [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 4}]
file mkdir $out

set_thread_count $thread_count
set_flatten_separator /

# LIBRARIES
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

# CELLS
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_ASAP7* DFFLQ* DFFASRHQN* DHL* DLL* SDF* ICG*
    DFFHQN*_ASAP7_75t_R
}
set_tie_cells -per_port -z_outputs

# REGISTERS
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CLOCK GATES
set_clock_gating -off

# DESIGN
# The unit is built for area with no constraints, because only its function
# is checked.
set parameters {}
foreach setting [expr {[info exists ::env(SYNTH_PARAMETERS)] ? $::env(SYNTH_PARAMETERS) : {}}] { lappend parameters -parameter $setting }
read_rtl -top $top {*}$parameters {*}$sources

synthesize -effort low -stages $out/stages

# RESULTS
write_netlist $out/net.v
report_results > $out/results.txt
