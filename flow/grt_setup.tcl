# HOLD REPAIR ARGUMENTS
# The stock step calls the repair with the margins alone. DLC_HOLD_REPAIR_ARGS
# adds the layout tool's options that keep hold repair to the ends that miss.
if {[llength [info commands ::stock_repair_timing_helper]] == 0} {
    rename ::repair_timing_helper ::stock_repair_timing_helper
    proc ::repair_timing_helper {args} {
        ::stock_repair_timing_helper {*}$args {*}$::env(DLC_HOLD_REPAIR_ARGS)
    }
}

# ROUTING RESOURCES
# The platform holds back 25% of every layer. The first route of the RTL of
# release 1.1 left one M6 edge over the staging memory a track short, with
# M6 at 13% of its tracks overall, so M6 holds back 20%.
set_global_routing_layer_adjustment M6 0.20
