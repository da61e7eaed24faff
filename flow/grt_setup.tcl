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
# The platform holds back 25% of every layer. Routes of the RTL of release
# 1.1 left one M6 edge over the top west corner of the staging memory, by
# its pin wall, a track short, with M6 at 12% of its tracks overall. At 20%
# one run cleared and the next did not, so M6 holds back 10%.
set_global_routing_layer_adjustment M6 0.10
