# HOLD REPAIR ARGUMENTS
# The stock step calls the repair with the margins alone. DLC_HOLD_REPAIR_ARGS
# adds the layout tool's options that keep hold repair to the ends that miss.
if {[llength [info commands ::stock_repair_timing_helper]] == 0} {
    rename ::repair_timing_helper ::stock_repair_timing_helper
    proc ::repair_timing_helper {args} {
        ::stock_repair_timing_helper {*}$args {*}$::env(DLC_HOLD_REPAIR_ARGS)
    }
}
