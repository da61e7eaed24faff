set platform $::env(PLATFORM_DIR)
set tag $::env(VIEW_CORNER)
set corners [list [string tolower $tag] $tag]
source [file dirname [info script]]/libraries.tcl

read_db $::env(VIEW_DB)
source $platform/setRC.tcl

set ::clock_tree_built 1
source $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_DIR)/dlc.spef

write_timing_model -library_name dlc_[string tolower $tag] $::env(VIEW_DIR)/dlc_[string tolower $tag].lib
