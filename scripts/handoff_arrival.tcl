source [file dirname [info script]]/handoff_design.tcl

# REFERENCE REGISTERS
# Each port budget of the sign-off constraints counts from the register that
# at_mean_arrival picked. What the hand-off constraints need is that
# register's clock latency from the clock's own source (the clk port, or the
# clock gate's output for clk_cfg), early and late. The Liberty check needs
# its arrival from the clk port, which closes each line.
proc rise_arrival {clock pin} {
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    if {![regexp "\\([string map {. \\.} $clock] \\^\\) r (\[-0-9.e]+):(\[-0-9.e]+)" $text -> early late]} {
        error "no rising arrival of $clock at [get_full_name $pin]"
    }
    return [list $early $late]
}

set source_file [open $::env(HANDOFF_SDC)]
set text [read $source_file]
close $source_file

set found 0
set out [open $::env(HANDOFF_ARRIVAL) w]
foreach {line name clock} [regexp -all -line -inline {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]} $text] {
    set words [set ::$name]
    set at [lsearch -exact $words -reference_pin]
    if {$at < 0} {
        error "$name gives no reference register: the layout has no clock tree"
    }
    set reference [lindex $words $at+1]
    set origin [lindex [get_property [get_clocks $clock] sources] 0]
    lassign [rise_arrival $clock $reference] reference_early reference_late
    lassign [rise_arrival $clock $origin] origin_early origin_late
    puts $out [list $name $clock [format %.3f [expr {$reference_early - $origin_early}]] \
        [format %.3f [expr {$reference_late - $origin_late}]] [get_full_name $reference] \
        [format %.3f $reference_early] [format %.3f $reference_late]]
    incr found
}
close $out
puts "$found reference registers at $corner written to $::env(HANDOFF_ARRIVAL)"
