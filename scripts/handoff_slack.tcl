source [file dirname [info script]]/handoff_design.tcl

# SLACK BY END AND PORT
# Every end is listed under each clock that times it, with its worst setup
# and hold slack in ps. A port's slack is that of the worst path through it.
set clocks [lmap clock [all_clocks] { get_name $clock }]
set out [open $::env(HANDOFF_SLACKS) w]
set unreached 1e29
foreach pin [sta::endpoints] {
    foreach clock $clocks {
        set setup [sta::endpoint_slack $pin $clock max]
        set hold [sta::endpoint_slack $pin $clock min]
        if {$setup > $unreached && $hold > $unreached} {
            continue
        }
        puts $out [list end [get_full_name $pin] $clock [format %.3f $setup] [format %.3f $hold]]
    }
}

# A port's figures are estimates where its worst setup or hold path passes
# through a memory, whose model is typical only. The search takes a minute,
# so it runs only where HANDOFF_MEMORY is set.
proc through_memory {port side} {
    global memories
    set ends [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    set memory 0
    foreach path_end [find_timing_paths $ends $port -path_delay $side] {
        foreach point [get_property $path_end points] {
            set cell [get_cells -quiet -of_objects [get_property $point pin]]
            if {$cell ne "" && [get_property $cell ref_name] in $memories} {
                set memory 1
            }
        }
    }
    return $memory
}

# The slack property of a port that no timed path crosses (an unread input,
# or one held by case analysis) reads a finite number, so ports take their
# worst path's slack and are left out where they have none.
proc port_slack {port side} {
    set ends [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    set path_end [lindex [find_timing_paths $ends $port -path_delay $side] 0]
    expr {$path_end eq "" ? "" : [format %.3f [get_property $path_end slack]]}
}

foreach port [get_ports *] {
    set pin [sta::get_port_pin $port]
    if {[sta::is_clock $pin]} {
        continue
    }
    set setup [port_slack $port max]
    set hold [port_slack $port min]
    if {$setup eq "" || $hold eq ""} {
        continue
    }
    set memory {- -}
    if {[info exists ::env(HANDOFF_MEMORY)]} {
        set memory [list [through_memory $port max] [through_memory $port min]]
    }
    puts $out [list port [get_full_name $port] - $setup $hold {*}$memory]
}
close $out
puts "slacks at $corner from $::env(HANDOFF_SDC) written to $::env(HANDOFF_SLACKS)"
