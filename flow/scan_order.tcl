set block [ord::get_db_block]
set chain_count 16

# SCAN ORDER BY CLOCK LEAF
# The chains were stitched by place before the tree existed, so a chain steps
# between leaves of the tree at random and every such step is a hold path
# across two leaves. Once the tree stands, each chain visits the flops of one
# leaf net together. As at stitching, the chain runs east through the leaves
# whose flops lie mostly in the lower half of its band and back west through
# the others, so that each step between leaves stays short and the chain
# ends beside its port. The members of each chain stay the same.
# Placement repair may have put buffers between a flop and the next scan
# input, so the search follows buffers.
proc scan_reader {net} {
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[[$iterm getMTerm] getName] eq "SI"} {
                return $iterm
            }
            if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                lappend nets [[[$iterm getInst] findITerm Y] getNet]
            }
        }
    }
    return NULL
}

set moved 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set net [[[$iterm getInst] findITerm Y] getNet]
        }
    }
    set head $net

    set flops {}
    while {[set reader [scan_reader $net]] ne "NULL"} {
        set flop [$reader getInst]
        lappend flops $flop
        set net [[$flop findITerm QN] getNet]
    }
    set tail [$block findBTerm "scan_out\[$chain\]"]
    set driver [[$tail getNet] getFirstOutput]
    while {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set tail [[$driver getInst] findITerm A]
        set driver [[$tail getNet] getFirstOutput]
    }
    if {[$tail getNet] ne $net} {
        utl::error FLW 21 "Chain $chain does not end on scan_out\[$chain\]."
    }

    set leaves {}
    foreach flop $flops {
        dict lappend leaves [[[$flop findITerm CLK] getNet] getName] $flop
    }
    set heights [lsort -integer [lmap flop $flops { lindex [$flop getLocation] 1 }]]
    set middle [lindex $heights [expr {[llength $heights] / 2}]]
    set outward {}
    set back {}
    dict for {leaf members} $leaves {
        set x 0
        set y 0
        foreach flop $members {
            lassign [$flop getLocation] fx fy
            incr x $fx
            incr y $fy
        }
        set count [llength $members]
        if {$y / $count < $middle} {
            lappend outward [list [expr {$x / $count}] $members]
        } else {
            lappend back [list [expr {$x / $count}] $members]
        }
    }
    set order {}
    foreach group [lsort -integer -index 0 $outward] {
        set members [lmap flop [lindex $group 1] { list $flop [lindex [$flop getLocation] 0] }]
        lappend order {*}[lmap entry [lsort -integer -index 1 $members] { lindex $entry 0 }]
    }
    foreach group [lsort -integer -decreasing -index 0 $back] {
        set members [lmap flop [lindex $group 1] { list $flop [lindex [$flop getLocation] 0] }]
        lappend order {*}[lmap entry [lsort -integer -decreasing -index 1 $members] { lindex $entry 0 }]
    }

    set previous $head
    foreach flop $order {
        set scan_input [$flop findITerm SI]
        if {[$scan_input getNet] ne $previous} {
            $scan_input disconnect
            $scan_input connect $previous
            incr moved
        }
        set previous [[$flop findITerm QN] getNet]
    }
    $tail disconnect
    $tail connect $previous
    utl::report "Chain $chain: [llength $order] flops on [dict size $leaves] leaf nets"
}
utl::report "Scan order: $moved scan inputs moved"

# BUFFERS LEFT WITHOUT LOADS
set removed 0
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
    }
}
utl::report "Scan order: $removed buffers without loads removed"
