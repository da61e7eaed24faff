# SPARES IN PLACE
# The spares keep the sites that detailed placement gave them. The later
# legalizations, after the tree and the repairs, would otherwise shift some
# of them by a site or a row.
set count 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setPlacementStatus FIRM
        incr count
    }
}
utl::report "Spares held in place: $count"
