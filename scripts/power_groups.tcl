set platform $::env(PLATFORM_DIR)
set corners {tt TT}
source [file dirname [info script]]/../flow/libraries.tcl

# NETLIST
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $memories {
    read_lef $platform/lef/$macro.lef
}
read_verilog $::env(POWER_NETLIST)
link_design dlc
set block [ord::get_db_block]

# CONSTRAINTS AND PARASITICS
# The constraints resolve their port budgets against the built tree.
set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(POWER_SPEF)

# ACTIVITY
# The SAIF holds every net of the netlist under the scope of the bench's
# instance. Each net's toggles and high time over the window are set on all
# of its pins, the clock pins too, so gated clocks count at their own rate.
# The dump opens with the window, so a net that is high at its start
# counts one toggle more.
set scope [expr {[info exists ::env(POWER_SCOPE)] ? $::env(POWER_SCOPE) : "dlc_power_tb/bench/dut"}]
set period_ns [expr {[get_property [get_clocks clk] period] / 1000.0}]

set saif [open $::env(POWER_ACTIVITY)]
set path {}
set timescale_ns 0
set counts [dict create]
while {[gets $saif line] >= 0} {
    if {[regexp {^\s*\(TIMESCALE\s+(\d+)\s*(\w+)\)} $line -> number unit]} {
        set timescale_ns [expr {$number * [dict get {fs 1e-6 ps 1e-3 ns 1.0 us 1e3} $unit]}]
    } elseif {[regexp {^\s*\(INSTANCE\s+(\S+)} $line -> name]} {
        lappend path $name
    } elseif {[regexp {^\s*\(NET\s*$} $line]} {
        lappend path NET
    } elseif {[regexp {^\s*\)\s*$} $line]} {
        set path [lrange $path 0 end-1]
    } elseif {[join [lrange $path 0 end-1] /] eq $scope
              && [regexp {^\s*\((\S+)\s+\(T0 (\d+)\)\s+\(T1 (\d+)\).*\(TC (\d+)\)} $line -> net low high toggles]} {
        dict set counts [string map {\\ {}} $net] [list $low $high $toggles]
    }
}
close $saif
if {![dict size $counts]} {
    error "no nets under $scope in $::env(POWER_ACTIVITY)"
}

# The durations run from time zero and count the time before the dump as
# low, so the window's length is taken from the toggles of clk.
lassign [dict get $counts clk] low high toggles
set window_ns [expr {$toggles * $period_ns / 2.0}]
set window_time [expr {$window_ns / $timescale_ns}]

set annotated_nets 0
set netlist_nets 0
foreach net [get_nets *] {
    incr netlist_nets
    set name [get_full_name $net]
    if {![dict exists $counts $name]} {
        continue
    }
    lassign [dict get $counts $name] low high toggles
    set pins [get_pins -quiet -of_objects $net]
    set ports [get_ports -quiet $name]
    if {![llength $pins] && ![llength $ports]} {
        continue
    }
    set activity [expr {$toggles * $period_ns / $window_ns}]
    set duty [expr {min(1.0, double($high) / $window_time)}]
    if {[llength $pins]} {
        set_power_activity -pins $pins -activity $activity -duty $duty -clock [get_clocks clk]
    }
    if {[llength $ports] && [get_property [lindex $ports 0] direction] eq "input"} {
        set_power_activity -input_ports $ports -activity $activity -duty $duty -clock [get_clocks clk]
    }
    incr annotated_nets
}

# Pins that keep an activity of OpenSTA's own are listed with their nets.
# The clock pins ahead of the clock gates take the clock's rate, and the
# loads of the memories' read data take none, since OpenSTA derives a
# macro's clocked outputs itself.
set pin_count 0
set user_pins 0
set unannotated [open $::env(POWER_DIR)/unannotated.txt w]
foreach inst [get_cells *] {
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
            continue
        }
        incr pin_count
        if {[lindex [get_property $pin activity] 2] eq "user"} {
            incr user_pins
        } else {
            puts $unannotated "[get_full_name $pin] [get_full_name [$pin net]]"
        }
    }
}
close $unannotated

# CLOCK NETWORK
# From clk through buffers, inverters and clock gates to the flop and
# memory clock pins. A flop counts as gated when a clock gate lies on its
# path from clk.
set tree_cells {}
set gates {}
set gated_flops 0
set free_flops 0
set memory_pins 0
set nets [list [list [[$block findBTerm clk] getNet] 0]]
set seen {}
while {[llength $nets]} {
    set nets [lassign $nets entry]
    lassign $entry net gated
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
        continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] getType] eq "BLOCK"} {
            incr memory_pins
        } elseif {[string match SDF* $master] || [string match DFF* $master]} {
            if {$gated} {
                incr gated_flops
            } else {
                incr free_flops
            }
        } elseif {[string match ICG* $master]} {
            if {[[$iterm getMTerm] getName] eq "CLK"} {
                lappend gates [$inst getName]
                lappend nets [list [[$inst findITerm GCLK] getNet] 1]
            }
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            lappend tree_cells [$inst getName]
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} {
                    lappend nets [list [$output getNet] $gated]
                }
            }
        }
    }
}

# POWER BY GROUP
# The memories' Liberty views are the kit's stand-ins, and the
# specification's assumed power for each instance comes on top.
set macro_mw [dict create {*}$::env(POWER_MACRO_MW)]
set assumed_mw 0.0
foreach inst [get_cells *] {
    set cell [get_property $inst ref_name]
    if {[dict exists $macro_mw $cell]} {
        set assumed_mw [expr {$assumed_mw + [dict get $macro_mw $cell]}]
    }
}

report_power -digits 4 > $::env(POWER_DIR)/report_power.txt
report_power -format json -digits 6 > $::env(POWER_DIR)/report_power.json
package require json
set file [open $::env(POWER_DIR)/report_power.json]
set report [json::json2dict [read $file]]
close $file

proc instance_mw {names} {
    set total 0.0
    foreach name $names {
        set power [sta::instance_power [get_cells $name] [sta::cmd_scene]]
        set total [expr {$total + [lindex $power 3] * 1e3}]
    }
    return $total
}
set buffer_mw [instance_mw $tree_cells]
set gate_mw [instance_mw $gates]

# REPORT
puts "activity of [dict size $counts] nets over [format %.1f $window_ns] ns from $::env(POWER_ACTIVITY)"
puts [format "annotated: %d of %d nets (%.1f%%), %d of %d pins (%.1f%%)" \
    $annotated_nets $netlist_nets [expr {100.0 * $annotated_nets / $netlist_nets}] \
    $user_pins $pin_count [expr {100.0 * $user_pins / $pin_count}]]
puts ""
puts [format "%-28s %9s %9s %9s %9s" group internal switching leakage total]
set sum {0.0 0.0 0.0 0.0}
foreach {key name} {Clock "clock network" Sequential registers Combinational "combinational logic" Macro "memories, Liberty"} {
    set figures {}
    foreach part {internal switching leakage total} {
        lappend figures [expr {[dict get $report $key $part] * 1e3}]
    }
    set sum [lmap a $sum b $figures {expr {$a + $b}}]
    puts [format "%-28s %9.3f %9.3f %9.3f %9.3f" $name {*}$figures]
}
puts [format "%-28s %9s %9s %9s %9.3f" "memories, assumed" "" "" "" $assumed_mw]
puts [format "%-28s %9.3f %9.3f %9.3f %9.3f" "total (mW)" {*}[lrange $sum 0 2] [expr {[lindex $sum 3] + $assumed_mw}]]
puts ""
puts [format "clock tree buffers and inverters  %6d  %8.3f mW" [llength $tree_cells] $buffer_mw]
puts [format "clock gates                       %6d  %8.3f mW" [llength $gates] $gate_mw]
puts [format "flops on gated clocks             %6d" $gated_flops]
puts [format "flops on ungated clocks           %6d" $free_flops]
puts [format "memory clock pins                 %6d" $memory_pins]
