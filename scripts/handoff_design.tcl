set platform $::env(PLATFORM_DIR)
set corner $::env(HANDOFF_CORNER)
set corners [list [string tolower $corner] $corner]
source [file dirname [info script]]/../flow/libraries.tcl

# NETLIST
# The LEFs are read so that the memories are known as blocks, which
# at_mean_arrival leaves out of the mean clock arrival.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $memories {
    read_lef $platform/lef/$macro.lef
}
read_verilog $::env(HANDOFF_NETLIST)
link_design dlc

# CONSTRAINTS
# The sign-off constraints resolve their port budgets against the clock tree
# once it is marked as built. The hand-off constraints take their corner from
# dlc_corner instead.
set ::clock_tree_built 1
set dlc_corner [string tolower $corner]
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# PARASITICS
read_spef $::env(HANDOFF_SPEF)
