lassign $argv signoff_dir handoff_dir tolerance
set modes {func shift}
set corners {SS TT FF}

proc read_slacks {file} {
    set slacks {}
    set handle [open $file]
    foreach line [split [string trim [read $handle]] \n] {
        lassign $line kind name clock setup hold
        dict set slacks [list $kind $name $clock] [list $setup $hold]
    }
    close $handle
    return $slacks
}

proc difference {one other} {
    if {$one > 1e29 && $other > 1e29} {
        return 0.0
    }
    expr {abs($one - $other)}
}

proc worst {slacks index} {
    set low 1e30
    foreach values [dict values $slacks] {
        set low [expr {min($low, [lindex $values $index])}]
    }
    return $low
}

proc shown {value} {
    if {$value > 1e29} {
        return -
    }
    format %.2f $value
}

proc select {slacks kind {clock *}} {
    dict filter $slacks script {key value} {
        expr {[lindex $key 0] eq $kind && [string match $clock [lindex $key 2]]}
    }
}

# TABLE
# One row for each clock of each mode and corner, timed once with the
# sign-off constraints and once with the hand-off ones on the same netlist
# and SPEF, and one row for the ports (the worst path through each). The last
# column is the largest difference at any end or port of the row.
set failures {}
set row_format "%-6s %-6s %-8s %7s %7s %10s %10s %10s %10s %10s"
puts "hand-off constraints read back against the sign-off constraints, tolerance $tolerance ps"
puts ""
puts [format $row_format mode corner clock ends "" "setup (ps)" "" "hold (ps)" "" "largest"]
puts [format $row_format "" "" "" sign-off hand-off sign-off hand-off sign-off hand-off "diff (ps)"]
foreach mode $modes {
    foreach corner $corners {
        set signoff [read_slacks $signoff_dir/${mode}_$corner.txt]
        set handoff [read_slacks $handoff_dir/${mode}_$corner.txt]
        foreach key [dict keys $signoff] {
            if {![dict exists $handoff $key]} {
                lappend failures "$mode $corner: $key is timed with the sign-off constraints only"
            }
        }
        foreach key [dict keys $handoff] {
            if {![dict exists $signoff $key]} {
                lappend failures "$mode $corner: $key is timed with the hand-off constraints only"
            }
        }

        set clocks [lsort -unique [lmap key [dict keys [select $signoff end]] { lindex $key 2 }]]
        foreach group [concat $clocks ports] {
            if {$group eq "ports"} {
                # A port that reaches no timed end has no slack of its own.
                # OpenSTA gives it an infinite one with a reference pin and
                # the negated delay without, so it is left out.
                set one [dict filter [select $signoff port] script {key values} {
                    expr {[lindex $values 0] < 1e29 || [lindex $values 1] < 1e29}
                }]
                set other [dict filter [select $handoff port] script {key values} { dict exists $one $key }]
            } else {
                set one [select $signoff end $group]
                set other [select $handoff end $group]
            }
            set largest 0.0
            dict for {key values} $one {
                if {![dict exists $other $key]} continue
                foreach first $values second [dict get $other $key] {
                    set gap [difference $first $second]
                    if {$gap > $tolerance} {
                        lappend failures [format "%s %s: %s %s differs by %.2f ps" $mode $corner \
                            [lindex $key 0] [lindex $key 1] $gap]
                    }
                    set largest [expr {max($largest, $gap)}]
                }
            }
            puts [format $row_format $mode $corner $group [dict size $one] [dict size $other] \
                [shown [worst $one 0]] [shown [worst $other 0]] [shown [worst $one 1]] [shown [worst $other 1]] \
                [format %.2f $largest]]
            if {[dict size $one] != [dict size $other]} {
                lappend failures "$mode $corner $group: [dict size $one] ends against [dict size $other]"
            }
            foreach index {0 1} check {setup hold} {
                if {[difference [worst $one $index] [worst $other $index]] > $tolerance} {
                    lappend failures "$mode $corner $group: worst $check slack [shown [worst $one $index]]\
                        against [shown [worst $other $index]] ps"
                }
            }
        }
    }
}
puts ""

# VERDICT
foreach failure [lrange $failures 0 19] {
    puts "FAIL $failure"
}
if {[llength $failures] > 20} {
    puts "FAIL and [expr {[llength $failures] - 20}] more"
}
if {[llength $failures]} {
    puts "check-handoff-sdc: [llength $failures] differences"
    exit 1
}
puts "check-handoff-sdc: every end and port is timed alike"
