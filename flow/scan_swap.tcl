set block [ord::get_db_block]
set db [ord::get_db]

# SCAN FLOPS
# Every plain flop becomes the SDFH scan flop of the same drive and Vt, under
# its own name. The flow's scan_replace fails on this kit, so the swap is done
# on the database. Until the chains are stitched, each scan input takes the
# flop's own output.
set scan_enable [[$block findBTerm scan_en] getNet]
set plain {}
foreach inst [$block getInsts] {
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> drive vt]} {
        lappend plain [list $inst SDFHx${drive}_ASAP7_75t_$vt]
    }
}

foreach entry $plain {
    lassign $entry inst scan_name
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster $scan_name] $name]
    dict for {pin net} $nets {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $scan_enable
    [$scan findITerm SI] connect [dict get $nets QN]
}
utl::report "Swapped [llength $plain] flops for scan flops"

set left 0
foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]]} {
        incr left
    }
}
if {$left} {
    utl::error FLW 10 "$left flops have no scan twin."
}
