set platform $::env(PLATFORM_DIR)
set corners {typical TT}
source [file dirname [info script]]/libraries.tcl

read_db $::env(VIEW_DB)
source $platform/setRC.tcl
set views $::env(VIEW_DIR)

# NETLIST
# Taps, fillers and decaps have no logic and stay out of the netlist.
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master isFiller] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}
                || [string match TAPCELL* [$master getName]] || [string match DECAP* [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells [lsort -unique $physical] $views/dlc.v

# ABSTRACT
write_abstract_lef -bloat_occupied_layers $views/dlc.lef

# PARASITICS
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/dlc.spef
