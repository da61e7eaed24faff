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

foreach port [get_ports *] {
    set pin [sta::get_port_pin $port]
    set memory {- -}
    if {[info exists ::env(HANDOFF_MEMORY)] && ![sta::is_clock $pin]} {
        set memory [list [through_memory $port max] [through_memory $port min]]
    }
    puts $out [list port [get_full_name $port] - [format %.3f [get_property $pin slack_max]] \
        [format %.3f [get_property $pin slack_min]] {*}$memory]
}
close $out
puts "slacks at $corner from $::env(HANDOFF_SDC) written to $::env(HANDOFF_SLACKS)"
