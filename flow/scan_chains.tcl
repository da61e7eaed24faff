set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 16

# SCAN FLOPS BY PLACE
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        lappend flops [list $inst $x $y]
    }
}
set flops [lsort -integer -index 2 $flops]
set total [llength $flops]

# The scan ports are on the west edge, so every chain starts and ends there.
# The chains take 16 horizontal bands of equal flop count, bottom to top. A
# chain runs east through the lower half of its band and back west through
# the upper half.
proc band_order {band} {
    set half [expr {[llength $band] / 2}]
    set outward [lsort -integer -index 1 [lrange $band 0 [expr {$half - 1}]]]
    set back [lsort -integer -decreasing -index 1 [lrange $band $half end]]
    return [concat $outward $back]
}

# The tie cell behind a constant scan output; the pin that reads it is moved.
proc tie_reader {bterm} {
    set reader $bterm
    set net [$bterm getNet]
    while {$net ne "NULL"} {
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            return {}
        }
        set master [[$driver getInst] getMaster]
        if {[string match TIELO* [$master getName]]} {
            return [list $reader [$driver getInst]]
        }
        if {![string match BUF* [$master getName]]} {
            return {}
        }
        set reader [[$driver getInst] findITerm A]
        set net [$reader getNet]
    }
    return {}
}

proc chain_head {block bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [$bterm getName]]
        $bterm connect $net
        return $net
    }
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && [string match BUF* [$master getName]]} {
            return [[[$iterm getInst] findITerm Y] getNet]
        }
    }
    return $net
}

# STITCHING
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set end [expr {($chain + 1) * $total / $chain_count}]
    set members [band_order [lrange $flops $start [expr {$end - 1}]]]
    set start $end

    set previous [chain_head $block [$block findBTerm "scan_in\[$chain\]"]]
    foreach flop $members {
        set scan_input [[lindex $flop 0] findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [[[lindex $flop 0] findITerm QN] getNet]
    }

    set found [tie_reader [$block findBTerm "scan_out\[$chain\]"]]
    if {![llength $found]} {
        utl::error FLW 20 "scan_out\[$chain\] is not tied low; it cannot end a chain."
    }
    lassign $found reader tie
    if {[string match *dbBTerm* $reader]} {
        # A constant output got no port buffer, so the chain's end gets one
        # next to its pin.
        set port_net [$reader getNet]
        odb::dbInst_destroy $tie
        set buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_L] scan_out_buffer_$chain]
        set box [$reader getBBox]
        $buffer setLocation [expr {[$box xMax] + [$block getDbUnitsPerMicron]}] [$box yMin]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $previous
        [$buffer findITerm Y] connect $port_net
    } else {
        $reader disconnect
        $reader connect $previous
        set tie_net [[$tie findITerm L] getNet]
        if {$tie_net eq "NULL" || [llength [$tie_net getITerms]] + [llength [$tie_net getBTerms]] <= 1} {
            odb::dbInst_destroy $tie
            if {$tie_net ne "NULL"} {
                odb::dbNet_destroy $tie_net
            }
        }
    }
    utl::report "Chain $chain: [llength $members] flops"
}

# The new chain-end buffers need their supply pins tied.
global_connect
