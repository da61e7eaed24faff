# Sizing keeps every cell's threshold voltage. Left free, the timing-driven
# placement traded most LVT and SLVT cells for RVT and LVT ones where it saw
# slack, and the placed design then missed the clock by 36 ps.
set_opt_config -keep_sizing_vt 1

# NARROW ROWS
# A row segment with less room between its end caps than the widest spare
# cell (the scan flop) cannot take a spare group, and a cell placed there
# would lie beyond the spares' reach. Such segments get a placement blockage,
# between its end caps, which on this outline keeps the logic out of the
# 0.9 um sliver of the list channel beside the order unit's memories.
set block [ord::get_db_block]
set widest [[[ord::get_db] findMaster SDFHx1_ASAP7_75t_L] getWidth]
set caps {}
foreach inst [$block getInsts] {
    if {[string match TAPCELL* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        dict lappend caps [$box yMin] [list [$box xMin] [$box xMax]]
    }
}
set blocked 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set low [$box xMin]
    set high [$box xMax]
    if {[dict exists $caps [$box yMin]]} {
        foreach span [dict get $caps [$box yMin]] {
            if {[lindex $span 0] == $low} {
                set low [lindex $span 1]
            }
            if {[lindex $span 1] == $high} {
                set high [lindex $span 0]
            }
        }
    }
    if {$high - $low < $widest && $high > $low} {
        odb::dbBlockage_create $block $low [$box yMin] $high [$box yMax]
        incr blocked
    }
}
utl::report "Narrow row segments blocked: $blocked"
