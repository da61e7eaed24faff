set script_dir [file dirname [info script]]
source $script_dir/load_design.tcl

# PORT GROUPS
# The budgets are those of the functional constraints, so a group's worst
# slack is its margin against the budget.
set groups {
    {ingress in   s_axis_*    input}
    {ingress out  s_axis_*    output}
    {egress in    eg_*        input}
    {egress out   eg_*        output}
    {strobe in    sym_*       input}
    {axi4-lite in s_axil_*    input}
    {axi4-lite out s_axil_*   output}
    {reset in     rst_n       input}
    {phase out    cfg_phase   output}
}

puts "port paths at $::env(CHECK_CORNER), $::env(CHECK_SDC), parasitics $parasitics"
puts [format "%-14s %-4s %9s %9s  %s" group dir "slack ps" "paths" "worst path"]
set failures 0
foreach group $groups {
    lassign $group unit direction pattern kind
    set ports [get_ports -quiet -filter "direction == $kind" $pattern]
    if {[llength $ports] == 0} {
        puts "FAIL no $kind port matches $pattern"
        incr failures
        continue
    }
    if {$kind eq "input"} {
        set paths [find_timing_paths -from $ports -path_delay max -group_path_count 1000 -endpoint_path_count 1]
    } else {
        set paths [find_timing_paths -to $ports -path_delay max -group_path_count 1000 -endpoint_path_count 1]
    }
    if {[llength $paths] == 0} {
        puts "FAIL no timed path at $pattern ($kind)"
        incr failures
        continue
    }
    set worst [lindex $paths 0]
    foreach path $paths {
        if {[get_property $path slack] < [get_property $worst slack]} {
            set worst $path
        }
    }
    set from [get_full_name [get_property $worst startpoint]]
    set to [get_full_name [get_property $worst endpoint]]
    puts [format "%-14s %-4s %9.1f %9d  %s -> %s" $unit $direction [get_property $worst slack] [llength $paths] $from $to]
}
exit [expr {$failures > 0}]
