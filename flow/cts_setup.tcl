# CLOCK WIRE ESTIMATE
# The platform prices clock wires at 51 ohm/um. The routed tree spreads over
# M2 to M7 at about 26 ohm/um on average, so its wires are estimated as M5
# (19 ohm/um).
set_wire_rc -clock -layer M5

# MEMORY CLOCK PINS
# The memory clock pins are taken off the clock nets, so that the tree is
# built for the flops alone. Each pin gets a tap of its own once the tree
# stands (cts_repair.tcl).
set ::memory_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
        continue
    }
    foreach pin [$inst getITerms] {
        if {[[$pin getMTerm] getName] ni {clk rclk wclk}} {
            continue
        }
        set net [$pin getNet]
        set flops {}
        foreach load [$net getITerms] {
            set master [[$load getInst] getMaster]
            if {[[$load getMTerm] getSigType] eq "CLOCK" && [string match SDFH* [$master getName]]
                && ![string match spare_* [[$load getInst] getName]]} {
                lappend flops [[$load getInst] getName]
            }
        }
        if {![llength $flops]} {
            utl::error FLW 20 "No flop shares the clock net [$net getName] of [$inst getName]."
        }
        dict set ::memory_clocks [list [$inst getName] [[$pin getMTerm] getName]] $flops
        $pin disconnect
        utl::report "Took [$inst getName]/[[$pin getMTerm] getName] off [$net getName] ([llength $flops] flops)"
    }
}

# SPARE FLOPS
# The tree builder stops on a sink that it may not touch, so the spare flops
# are freed for it and fixed again once the tree stands (cts_repair.tcl).
set ::spare_flops {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]] && [string match SDF* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 0
        lappend ::spare_flops $inst
    }
}
utl::report "Freed [llength $::spare_flops] spare flops for the tree"
