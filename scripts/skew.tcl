set script_dir [file dirname [info script]]
source $script_dir/load_design.tcl
set limit [expr {[info exists ::env(SKEW_LIMIT)] ? $::env(SKEW_LIMIT) : 80.0}]
set corner $::env(CHECK_CORNER)
set failures 0

proc fail {message} {
    global failures
    incr failures
    puts "FAIL $message"
}

# SINKS
# Every flop and memory must be reached from clk through buffers, inverters
# and clock gates alone, or its arrival would be left out unseen.
set expected 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match SDF* [$master getName]] || [string match DFF* [$master getName]]} {
        incr expected
    } elseif {[$master getType] eq "BLOCK"} {
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] eq "CLOCK" || [regexp {^[rw]?clk$} [$mterm getName]]} {
                incr expected
            }
        }
    }
}
if {[llength $clock_sinks] != $expected} {
    fail "[llength $clock_sinks] clock pins reached from clk, $expected flop and memory clock pins in the design"
}

# ARRIVALS
# Derates are set to one, so that the spread is the tree's own and not the
# OCV margin that timing adds on top. The arrival of each sink is its latest
# rising clock edge, by clock. With ideal clocks the latency is zero, since
# the constraints set no ideal latency.
foreach early_late {-early -late} {
    set_timing_derate $early_late 1.0 -cell_delay
    set_timing_derate $early_late 1.0 -net_delay
}

# The path iterator below reads arrivals as they stand, so the search is run first.
sta::worst_slack_cmd max
set arrivals [dict create]
foreach iterm $clock_sinks {
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set vertex [lindex [$pin vertices] 0]
    set latest [dict create]
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {(\S+) \^ \(clock (prop|ideal)\)} [$path tag] -> clock mode]} {
            continue
        }
        set time [expr {$mode eq "prop" ? [sta::time_sta_ui [$path arrival]] : 0.0}]
        if {![dict exists $latest $clock] || $time > [dict get $latest $clock]} {
            dict set latest $clock $time
        }
    }
    $paths finish
    if {![dict size $latest]} {
        fail "no rising clock reaches [get_full_name $pin]"
        continue
    }
    dict for {clock time} $latest {
        dict lappend arrivals $clock [list $time [get_full_name $pin]]
    }
    set latest_any [tcl::mathfunc::max {*}[dict values $latest]]
    set kind [expr {[[[$iterm getInst] getMaster] getType] eq "BLOCK" ? "memories" : "flops"}]
    dict lappend arrivals $kind [list $latest_any [get_full_name $pin]]
    dict lappend arrivals all [list $latest_any [get_full_name $pin]]
}

# TABLE
puts "clock skew at $corner, $::env(CHECK_DEF), parasitics $parasitics"
if {!$clock_tree_built} {
    puts "note no buffer on the clock network: the clock tree is not built, clocks are ideal and skew is not measured"
}
puts ""
puts [format "%-8s %-8s %6s %9s %9s %9s  %s" corner group sinks "min ps" "max ps" "skew ps" "earliest / latest sink"]
set groups [lsort [lsearch -all -inline -not -regexp [dict keys $arrivals] {^(all|flops|memories)$}]]
set total_skew ""
foreach group [concat $groups flops memories all] {
    if {![dict exists $arrivals $group]} {
        continue
    }
    set sorted [lsort -real -index 0 [dict get $arrivals $group]]
    lassign [lindex $sorted 0] low low_pin
    lassign [lindex $sorted end] high high_pin
    set skew [expr {$high - $low}]
    puts [format "%-8s %-8s %6d %9.1f %9.1f %9.1f  %s / %s" $corner $group [llength $sorted] $low $high $skew $low_pin $high_pin]
    if {$group eq "all"} {
        set total_skew $skew
    }
}
puts ""

# VERDICT
if {!$clock_tree_built} {
    fail "the clock tree is not built, so skew cannot be judged"
} elseif {$total_skew eq ""} {
    fail "no clock arrival was read"
} elseif {$total_skew > $limit} {
    fail [format "skew %.1f ps at %s, the limit is %.1f ps" $total_skew $corner $limit]
} else {
    puts [format "ok   skew %.1f ps at %s, within %.1f ps" $total_skew $corner $limit]
}
if {$failures > 0} {
    puts "skew: $failures failures"
    exit 1
}
puts "skew: passed"
