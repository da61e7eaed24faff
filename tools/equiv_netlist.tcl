read_db $::env(EQUIV_DB)
write_verilog $::env(EQUIV_PLACED)

# CHECK COPY
# The chain ends drive scan_out, which the RTL ties low, so the copy that is
# checked has no scan_out ports. Cells without signal pins (taps, end caps)
# are left out, since the checker finds no library cell for them.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}

set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {$inst getMaster}]] {
    set signals 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {SIGNAL CLOCK}} {
            incr signals
        }
    }
    if {!$signals} {
        lappend physical [$master getName]
    }
}
utl::report "Left out of the check copy: [join $physical {, }]"
write_verilog -remove_cells $physical $::env(EQUIV_NETLIST)
