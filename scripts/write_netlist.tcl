read_db $::env(NETLIST_DB)
set block [ord::get_db_block]

# Cells without signal pins (taps, end caps, fill) have no simulation model.
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {$inst getMaster}]] {
    set signals [lsearch -all -inline -not [lmap mterm [$master getMTerms] {$mterm getSigType}] POWER]
    set signals [lsearch -all -inline -not $signals GROUND]
    if {![llength $signals]} {
        lappend physical [$master getName]
    }
}
puts "left out: [join $physical {, }]"
write_verilog -remove_cells $physical $::env(NETLIST_FILE)
