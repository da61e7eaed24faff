# Sign-off reads the parasitics before the constraints, so that the
# register that at_mean_arrival picks as -reference_pin is picked on the
# annotated tree. load_design.tcl reads the SDC first; here its read_sdc is
# held back until the SPEF is in, and then run as it was called.
set script_dir [file dirname [info script]]
namespace eval ::port_clocks {
    variable sdc_calls {}
}
rename read_sdc ::port_clocks::real_read_sdc
proc read_sdc {args} { lappend ::port_clocks::sdc_calls $args }
rename set_propagated_clock ::port_clocks::real_set_propagated_clock
proc set_propagated_clock {args} {}
source $script_dir/load_design.tcl
rename read_sdc {}
rename ::port_clocks::real_read_sdc read_sdc
rename set_propagated_clock {}
rename ::port_clocks::real_set_propagated_clock set_propagated_clock
if {![llength $::port_clocks::sdc_calls]} {
    error "port_clocks: CHECK_SDC is needed"
}
foreach call $::port_clocks::sdc_calls {
    read_sdc {*}$call
}
if {!$clock_tree_built} {
    error "port_clocks: the clock tree of $::env(CHECK_DEF) is not built, so no arrival can be read"
}
set_propagated_clock [all_clocks]
set corner $::env(CHECK_CORNER)
set dbu [$block getDbUnitsPerMicron]
set hold_cell_pattern {^hold[0-9]+$}

proc ps {seconds} { expr {$seconds * 1e12} }
proc unit_of {name} { expr {[string first / $name] >= 0 ? [lindex [split $name /] 0] : "top"} }
proc mean {values} { expr {[llength $values] ? [tcl::mathop::+ 0.0 {*}$values] / [llength $values] : 0.0} }
# The database keeps the names as the DEF escapes them, so instances are
# found through the timer's names.
proc db_inst {name} { sta::sta_to_db_inst [get_cells $name] }
proc inst_xy {name} {
    global dbu
    set inst [db_inst $name]
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}
# Pearson correlation and least-squares slope of y on x.
proc correlation {xs ys} {
    set n [llength $xs]
    if {$n < 3} { return [list 0.0 0.0] }
    set mx [mean $xs]
    set my [mean $ys]
    set sxy 0.0; set sxx 0.0; set syy 0.0
    foreach x $xs y $ys {
        set sxy [expr {$sxy + ($x - $mx) * ($y - $my)}]
        set sxx [expr {$sxx + ($x - $mx) ** 2}]
        set syy [expr {$syy + ($y - $my) ** 2}]
    }
    if {$sxx == 0 || $syy == 0} { return [list 0.0 0.0] }
    list [expr {$sxy / sqrt($sxx * $syy)}] [expr {$sxy / $sxx}]
}

puts "port clocks: session started at $corner"

# CLOCK ARRIVALS
# The arrival of every register of clk, as sign-off and the constraints'
# at_mean_arrival read it: the latency of the active edge midway between
# early and late, with the constraints' derates, memories left out.
lassign [::clock_arrival::measure clk] clock_name clk_pins clk_means
set clk_mean [ps [lindex [dict values $clk_means] 0]]
set arrival [dict create]
dict for {pin corners} $clk_pins {
    dict set arrival [get_full_name $pin] [ps [lindex [dict values $corners] 0]]
}
lassign [::clock_arrival::measure clk_cfg] cfg_name cfg_pins cfg_means
set cfg_mean [expr {[dict size $cfg_means] ? [ps [lindex [dict values $cfg_means] 0]] : 0.0}]
set cfg_arrival [dict create]
dict for {pin corners} $cfg_pins {
    dict set cfg_arrival [get_full_name $pin] [ps [lindex [dict values $corners] 0]]
}
# The reference pin that the constraints were read with, and at_mean_arrival's
# pick now (the same when the SDC came after the SPEF).
set reference_words [at_mean_arrival clk]
set reference [get_full_name [lindex $reference_words end]]
set reference_cfg [get_full_name [lindex [at_mean_arrival clk_cfg] end]]
set reference_arrival [dict get $arrival $reference]
set reference_cfg_arrival [dict get $cfg_arrival $reference_cfg]
set chosen [lsort -unique [lmap key [array names ::clock_arrival::chosen clk,*] { string range $key 4 end }]]

# PORT REGISTERS
# A register is a port register when its data input D lies in the fan-out
# of an input port through combinational logic alone (the fan-out stops at
# register inputs). Ports under case analysis and the clock are left out.
set port_family_of [dict create]
set reg_ports [dict create]
set port_cells [dict create]
foreach port [all_inputs -no_clocks] {
    set port_name [get_full_name $port]
    if {$port_name in {clk scan_en test_mode}} {
        continue
    }
    regexp {^([a-z]+_?[a-z]*)} $port_name -> family
    foreach cell [get_fanout -from $port -flat -only_cells] {
        dict set port_cells [get_full_name $cell] 1
    }
    foreach end [get_fanout -from $port -flat -endpoints_only] {
        if {[get_property $end direction] ne "input"} {
            continue
        }
        set inst [$end instance]
        if {[get_property $end lib_pin_name] ne "D" || ![string match SDF* [get_property $inst ref_name]]} {
            continue
        }
        dict lappend reg_ports [get_full_name $inst] $port_name
    }
}
# Registers that launch into output ports, which sign-off's port skew counts
# as well.
set out_regs [dict create]
foreach port [all_outputs] {
    foreach start [get_fanin -to $port -flat -startpoints_only] {
        if {[catch {get_property $start lib_pin_name} pin_name] || $pin_name ne "CLK"} continue
        dict lappend out_regs [get_full_name [$start instance]] [get_full_name $port]
    }
}
set hold_on_port_paths {}
foreach cell [dict keys $port_cells] {
    if {[regexp $hold_cell_pattern $cell]} {
        lappend hold_on_port_paths $cell
    }
}
set all_hold 0
foreach inst [$block getInsts] {
    if {[regexp $hold_cell_pattern [$inst getName]]} {
        incr all_hold
    }
}

# For each port register: unit, clock, arrival, ports, hold cells on the
# port part of its input cone.
set registers [dict create]
set hold_owner [dict create]
foreach reg [lsort [dict keys $reg_ports]] {
    set clock_pin "$reg/CLK"
    if {[dict exists $arrival $clock_pin]} {
        set clock clk
        set time [dict get $arrival $clock_pin]
        set offset [expr {$time - $reference_arrival}]
    } elseif {[dict exists $cfg_arrival $clock_pin]} {
        set clock clk_cfg
        set time [dict get $cfg_arrival $clock_pin]
        set offset [expr {$time - $reference_cfg_arrival}]
    } else {
        continue
    }
    set families [lsort -unique [lmap p [dict get $reg_ports $reg] { regsub {\[.*} $p {} }]]
    set cone_hold {}
    foreach cell [get_fanin -to [get_pins $reg/D] -flat -only_cells] {
        set name [get_full_name $cell]
        if {[regexp $hold_cell_pattern $name] && [dict exists $port_cells $name]} {
            lappend cone_hold $name
            dict lappend hold_owner $name $reg
        }
    }
    dict set registers $reg [dict create unit [unit_of $reg] clock $clock arrival $time offset $offset \
        ports $families hold [llength $cone_hold] hold_cells $cone_hold]
}

# HOLD AT THE PORT REGISTERS
# The worst hold path from a port into each port register's D: its slack, the
# delay of the hold cells on it, the arrival of the reference edge that
# launches it (the port's input delay is zero), and the capture edge's late
# latency. Paths are read out whole before any property is asked for.
set d_pins [lmap reg [dict keys $registers] { get_pins $reg/D }]
set port_list [lmap p [all_inputs -no_clocks] { if {[get_full_name $p] in {clk scan_en test_mode}} continue; set p }]
set hold_paths [find_timing_paths -path_delay min -from $port_list -to $d_pins \
    -endpoint_path_count 1 -group_path_count 1000000]
foreach path $hold_paths {
    set end [get_full_name [get_property $path endpoint]]
    set reg [file dirname $end]
    if {![dict exists $registers $reg]} {
        continue
    }
    set points [get_property $path points]
    set launch [get_property [lindex $points 0] arrival]
    set hold_delay 0.0
    set previous ""
    foreach point $points {
        set pin [get_property $point pin]
        set time [get_property $point arrival]
        if {$previous ne "" && ![$pin is_top_level_port]} {
            set inst_name [get_full_name [$pin instance]]
            if {[regexp $hold_cell_pattern $inst_name] && [get_property $pin direction] eq "output"} {
                set hold_delay [expr {$hold_delay + $time - $previous}]
            }
        }
        set previous $time
    }
    set data $previous
    set slack [get_property $path slack]
    set required [expr {$data - $slack}]
    dict set registers $reg slack $slack
    dict set registers $reg hold_delay $hold_delay
    dict set registers $reg launch $launch
    dict set registers $reg data_delay [expr {$data - $launch}]
    dict set registers $reg required $required
    dict set registers $reg start [get_full_name [get_property $path startpoint]]
}
dict for {reg info} $registers {
    if {[dict exists $info slack]} {
        dict set registers $reg capture [get_property [get_pins $reg/CLK] arrival_max_rise]
    }
}

# TABLES
puts ""
puts "port clocks at $corner, $::env(CHECK_DEF), parasitics $parasitics"
puts [format "clk: %d registers, mean arrival %.1f ps; reference pin %s at %.1f ps (%+.1f from the mean)" \
    [dict size $arrival] $clk_mean $reference $reference_arrival [expr {$reference_arrival - $clk_mean}]]
puts [format "clk_cfg: %d registers, mean arrival %.1f ps; reference pin %s at %.1f ps" \
    [dict size $cfg_arrival] $cfg_mean $reference_cfg $reference_cfg_arrival]
puts "constraints read with reference pin(s): [join $chosen {, }]"
puts [format "hold cells: %d in the design, %d in the fan-out of input ports" $all_hold [llength $hold_on_port_paths]]
puts ""

# Per unit and clock: port registers and, for context, all registers.
set unit_rows [dict create]
dict for {reg info} $registers {
    dict lappend unit_rows [list [dict get $info unit] [dict get $info clock]] $reg
}
set unit_all [dict create]
dict for {pin time} $arrival {
    dict lappend unit_all [unit_of $pin] $time
}
puts "port registers by unit (arrival = midway early/late latency with the constraints' derates, ps)"
puts [format "%-8s %-11s %-7s %5s %7s %7s %7s %8s %8s %8s %8s %6s %6s %s" corner unit clock regs min mean max \
    mean-ref max-ref max-mean spread hold/r holdc ports]
set port_clk_times {}
foreach key [lsort [dict keys $unit_rows]] {
    lassign $key unit clock
    set regs [dict get $unit_rows $key]
    set times [lmap reg $regs { dict get $registers $reg arrival }]
    set ref [expr {$clock eq "clk" ? $reference_arrival : $reference_cfg_arrival}]
    set avg [expr {$clock eq "clk" ? $clk_mean : $cfg_mean}]
    if {$clock eq "clk"} { lappend port_clk_times {*}$times }
    set cells {}
    set families {}
    foreach reg $regs {
        lappend cells {*}[dict get $registers $reg hold_cells]
        lappend families {*}[dict get $registers $reg ports]
    }
    set lo [tcl::mathfunc::min {*}$times]
    set hi [tcl::mathfunc::max {*}$times]
    puts [format "%-8s %-11s %-7s %5d %7.1f %7.1f %7.1f %+8.1f %+8.1f %+8.1f %8.1f %6.2f %6d %s" $corner $unit $clock \
        [llength $regs] $lo [mean $times] $hi [expr {[mean $times] - $ref}] [expr {$hi - $ref}] [expr {$hi - $avg}] \
        [expr {$hi - $lo}] [expr {[llength $cells] / double([llength $regs])}] [llength [lsort -unique $cells]] \
        [join [lsort -unique $families] ,]]
}
if {[llength $port_clk_times]} {
    set lo [tcl::mathfunc::min {*}$port_clk_times]
    set hi [tcl::mathfunc::max {*}$port_clk_times]
    puts [format "%-8s %-11s %-7s %5d %7.1f %7.1f %7.1f %+8.1f %+8.1f %+8.1f %8.1f" $corner ALL clk \
        [llength $port_clk_times] $lo [mean $port_clk_times] $hi [expr {[mean $port_clk_times] - $reference_arrival}] \
        [expr {$hi - $reference_arrival}] [expr {$hi - $clk_mean}] [expr {$hi - $lo}]]
}
# Both sides, as sign-off's port skew counts them.
set both [dict create]
foreach reg [concat [dict keys $reg_ports] [dict keys $out_regs]] {
    if {[dict exists $arrival $reg/CLK]} { dict set both $reg [dict get $arrival $reg/CLK] }
}
set out_units [dict create]
foreach reg [dict keys $out_regs] {
    if {[dict exists $arrival $reg/CLK]} { dict lappend out_units [unit_of $reg] [dict get $arrival $reg/CLK] }
}
foreach unit [lsort [dict keys $out_units]] {
    set times [dict get $out_units $unit]
    set hi [tcl::mathfunc::max {*}$times]
    puts [format "%-8s %-11s %-7s %5d %7.1f %7.1f %7.1f %+8.1f %+8.1f %+8.1f %8.1f  (launching to outputs)" $corner $unit clk \
        [llength $times] [tcl::mathfunc::min {*}$times] [mean $times] $hi [expr {[mean $times] - $reference_arrival}] \
        [expr {$hi - $reference_arrival}] [expr {$hi - $clk_mean}] [expr {$hi - [tcl::mathfunc::min {*}$times]}]]
}
if {[dict size $both]} {
    set latest_reg ""; set latest_time -1e9
    dict for {reg time} $both { if {$time > $latest_time} { set latest_time $time; set latest_reg $reg } }
    puts [format "%-8s port skew over %d registers of clk on port paths (inputs and outputs): %.1f ps, %s at %.1f, mean %.1f" \
        $corner [dict size $both] [expr {$latest_time - $clk_mean}] $latest_reg $latest_time $clk_mean]
}
puts "(ref = the -reference_pin's arrival; max-mean = sign-off's port skew, against the mean of all clk registers;"
puts " hold/r = hold cells on a register's input cone from ports, per register; holdc = distinct such cells)"
puts ""
puts "all registers of clk by unit, for context"
puts [format "%-8s %-11s %6s %7s %7s %7s %8s" corner unit regs min mean max mean-ref]
foreach unit [lsort [dict keys $unit_all]] {
    set times [dict get $unit_all $unit]
    puts [format "%-8s %-11s %6d %7.1f %7.1f %7.1f %+8.1f" $corner $unit [llength $times] \
        [tcl::mathfunc::min {*}$times] [mean $times] [tcl::mathfunc::max {*}$times] [expr {[mean $times] - $reference_arrival}]]
}
puts ""

# CORRELATION
# Per port register: offset = its arrival after the reference's; hold cells
# on its cone; hold slack of its worst port path, the hold cells' delay on
# that path, and the slack that path would have without them.
puts "hold at port registers against the clock offset at $corner"
puts [format "%-8s %-11s %5s %8s %8s %8s %8s %8s %8s %8s %8s" corner group regs "r(off,n)" "n/ps" "r(off,hd)" "hd/off" \
    "r(off,s0)" "s0/off" "mean s" "mean s0"]
set groups [dict create]
dict for {reg info} $registers {
    if {![dict exists $info slack]} continue
    dict lappend groups "[dict get $info unit]/[dict get $info clock]" $reg
    if {[dict get $info clock] eq "clk"} { dict lappend groups ALL/clk $reg }
}
foreach group [lsort [dict keys $groups]] {
    set regs [dict get $groups $group]
    set offsets [lmap reg $regs { dict get $registers $reg offset }]
    set counts [lmap reg $regs { dict get $registers $reg hold }]
    set delays [lmap reg $regs { dict get $registers $reg hold_delay }]
    set slacks [lmap reg $regs { dict get $registers $reg slack }]
    set bare [lmap reg $regs { expr {[dict get $registers $reg slack] - [dict get $registers $reg hold_delay]} }]
    lassign [correlation $offsets $counts] r_count slope_count
    lassign [correlation $offsets $delays] r_delay slope_delay
    lassign [correlation $offsets $bare] r_bare slope_bare
    puts [format "%-8s %-11s %5d %8.2f %8.3f %8.2f %8.2f %8.2f %8.2f %8.1f %8.1f" $corner $group [llength $regs] \
        $r_count $slope_count $r_delay $slope_delay $r_bare $slope_bare [mean $slacks] [mean $bare]]
}
puts "(n = hold cells on the cone, hd = their delay on the worst port path, s = hold slack of that path,"
puts " s0 = s - hd, the slack without the hold cells; r = Pearson correlation, then the least-squares slope)"
puts ""

# By offset band, for the ingress and for all port registers of clk.
puts "port registers of clk by arrival after the reference at $corner (5 ps bands)"
puts [format "%-8s %-10s %-11s %5s %7s %7s %8s %8s %8s" corner band unit regs "hold/r" "hd ps" "s ps" "s0 ps" "launch"]
set bands [dict create]
dict for {reg info} $registers {
    if {[dict get $info clock] ne "clk" || ![dict exists $info slack]} continue
    set band [expr {int(floor([dict get $info offset] / 5.0)) * 5}]
    set unit [expr {[dict get $info unit] eq "u_ingress" ? "u_ingress" : "other"}]
    dict lappend bands [list $band $unit] $reg
}
foreach key [lsort -index 0 -integer [lsort -index 1 [dict keys $bands]]] {
    lassign $key band unit
    set regs [dict get $bands $key]
    puts [format "%-8s %+4d..%+-4d %-11s %5d %7.2f %7.1f %8.1f %8.1f %8.1f" $corner $band [expr {$band + 5}] $unit [llength $regs] \
        [mean [lmap r $regs { dict get $registers $r hold }]] [mean [lmap r $regs { dict get $registers $r hold_delay }]] \
        [mean [lmap r $regs { dict get $registers $r slack }]] \
        [mean [lmap r $regs { expr {[dict get $registers $r slack] - [dict get $registers $r hold_delay]} }]] \
        [mean [lmap r $regs { dict get $registers $r launch }]]]
}
puts "(launch = the reference edge's early arrival that the worst path starts from)"
puts ""

# Hold budget of the ingress: what the worst path must cover, in the mean.
set ing [lmap {reg info} $registers { if {[dict get $info unit] ne "u_ingress" || ![dict exists $info slack]} continue; set reg }]
if {[llength $ing]} {
    set f {apply {{regs key} { upvar registers registers; mean [lmap r $regs { dict get $registers $r $key }] }}}
    puts [format "ingress hold budget at %s over %d port registers (means, ps): launch %.1f, data delay %.1f of which hold cells %.1f, required %.1f, slack %.1f" \
        $corner [llength $ing] [{*}$f $ing launch] [{*}$f $ing data_delay] [{*}$f $ing hold_delay] [{*}$f $ing required] [{*}$f $ing slack]]
    puts [format "  capture late latency %.1f; required - capture = %.1f (hold time + uncertainty - CRPR); required - launch = %.1f" \
        [{*}$f $ing capture] [expr {[{*}$f $ing required] - [{*}$f $ing capture]}] [expr {[{*}$f $ing required] - [{*}$f $ing launch]}]]
    puts ""
}

# CLOCK PATHS
# From a register's clock pin back to the clk port, through buffers,
# inverters and clock gates, with each stage's place and arrival.
proc clock_path {clock_pin} {
    global block
    set inst_name [file dirname $clock_pin]
    set iterm [[db_inst $inst_name] findITerm CLK]
    set stages {}
    while {1} {
        set net [$iterm getNet]
        if {$net eq "NULL"} break
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            lappend stages [list port clk "" [$net getName] [llength [$net getITerms]]]
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        lappend stages [list [string map {\\ {}} [$inst getName]] $master [$driver getMTerm] [$net getName] [llength [$net getITerms]]]
        set next ""
        foreach name {CLK A} {
            set candidate [$inst findITerm $name]
            if {$candidate ne "NULL" && [$candidate getNet] ne "NULL"} { set next $candidate; break }
        }
        if {$next eq ""} break
        set iterm $next
    }
    return $stages
}
proc print_clock_path {label reg} {
    global registers dbu block
    set info [dict get $registers $reg]
    puts [format "%s: %s, arrival %.1f ps (%+.1f after the reference), %d hold cells on its cone, hold slack %s" $label $reg \
        [dict get $info arrival] [dict get $info offset] [dict get $info hold] \
        [expr {[dict exists $info slack] ? [format %.1f [dict get $info slack]] : "-"}]]
    lassign [inst_xy $reg] rx ry
    set stages [clock_path $reg/CLK]
    puts [format "  %-44s %-22s %8s %8s %7s %7s %6s %7s" stage cell x y "out min" "out max" fanout "to next"]
    set px $rx; set py $ry
    puts [format "  %-44s %-22s %8.2f %8.2f %7.1f %7.1f %6s %7s" $reg/CLK [get_property [get_cells $reg] ref_name] $rx $ry \
        [get_property [get_pins $reg/CLK] arrival_min_rise] [get_property [get_pins $reg/CLK] arrival_max_rise] "" ""]
    set depth 0
    foreach stage $stages {
        lassign $stage name master mterm net fanout
        if {$name eq "port"} {
            set bterm [$block findBTerm clk]
            set box [$bterm getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            set pin [get_ports clk]
            set out_name clk
        } else {
            lassign [inst_xy $name] x y
            set out_name "$name/[$mterm getName]"
            set pin [get_pins $out_name]
            incr depth
        }
        if {$name eq "port"} {
            set early 0.0; set late 0.0
        } else {
            set early [get_property $pin arrival_min_rise]; set late [get_property $pin arrival_max_rise]
        }
        puts [format "  %-44s %-22s %8.2f %8.2f %7.1f %7.1f %6d %7.1f" $out_name $master $x $y \
            $early $late [expr {$fanout - 1}] [expr {abs($x - $px) + abs($y - $py)}]]
        set px $x; set py $y
    }
    puts "  $depth cells from the port"
}
proc leaf_of {reg} {
    global block
    set net [[[db_inst $reg] findITerm CLK] getNet]
    set driver [$net getFirstOutput]
    set gate ""
    foreach stage [clock_path $reg/CLK] {
        if {[string match ICG* [lindex $stage 1]]} { set gate [lindex $stage 0]; break }
    }
    list [expr {$driver eq "NULL" ? "-" : [string map {\\ {}} [[$driver getInst] getName]]}] $gate [llength [clock_path $reg/CLK]]
}

set ingress [lsort -real -index 1 [lmap {reg info} $registers {
    if {[dict get $info unit] ne "u_ingress" || [dict get $info clock] ne "clk"} continue
    list $reg [dict get $info arrival]
}]]
if {[llength $ingress]} {
    puts "clock paths of the extreme ingress port registers at $corner"
    print_clock_path latest [lindex $ingress end 0]
    print_clock_path earliest [lindex $ingress 0 0]
    puts "  reference: $reference at [format %.1f $reference_arrival] ps"
    set ref_inst [file dirname $reference]
    set registers_ref [dict create unit [unit_of $ref_inst] clock clk arrival $reference_arrival offset 0.0 hold 0]
    dict set registers $ref_inst $registers_ref
    print_clock_path reference $ref_inst
    puts ""

    # Ingress port registers by leaf buffer and clock gate, with where they sit.
    puts "ingress port registers by clock leaf at $corner"
    puts [format "%-8s %-32s %-36s %5s %5s %7s %7s %7s %6s %8s %8s %6s" corner leaf "clock gate" depth regs min mean max hold/r "leaf x" "leaf y" "span"]
    set leaves [dict create]
    foreach row $ingress {
        set reg [lindex $row 0]
        dict lappend leaves [leaf_of $reg] $reg
    }
    foreach key [lsort [dict keys $leaves]] {
        lassign $key leaf gate depth
        set regs [dict get $leaves $key]
        set times [lmap r $regs { dict get $registers $r arrival }]
        lassign [inst_xy $leaf] lx ly
        set span 0.0
        foreach r $regs {
            lassign [inst_xy $r] x y
            set span [expr {max($span, abs($x - $lx) + abs($y - $ly))}]
        }
        puts [format "%-8s %-32s %-36s %5d %5d %7.1f %7.1f %7.1f %6.2f %8.2f %8.2f %6.1f" $corner $leaf \
            [expr {$gate eq "" ? "(ungated)" : $gate}] $depth [llength $regs] [tcl::mathfunc::min {*}$times] [mean $times] \
            [tcl::mathfunc::max {*}$times] [mean [lmap r $regs { dict get $registers $r hold }]] $lx $ly $span]
    }
    puts "(span = farthest register from its leaf buffer, Manhattan um)"
    puts ""
}

# PER REGISTER
set out_file [file join $::env(CHECK_WORK) port_clocks_$corner.tsv]
set out [open $out_file w]
puts $out [join {register unit clock arrival offset hold_cells slack hold_delay launch data_delay required start leaf gate depth x y ports} \t]
dict for {reg info} $registers {
    if {![dict exists $info ports]} continue
    lassign [leaf_of $reg] leaf gate depth
    lassign [inst_xy $reg] x y
    set row [list $reg [dict get $info unit] [dict get $info clock] [format %.2f [dict get $info arrival]] [format %.2f [dict get $info offset]] [dict get $info hold]]
    foreach key {slack hold_delay launch data_delay required} {
        lappend row [expr {[dict exists $info $key] ? [format %.2f [dict get $info $key]] : ""}]
    }
    lappend row [expr {[dict exists $info start] ? [dict get $info start] : ""}] $leaf $gate $depth [format %.2f $x] [format %.2f $y] [join [dict get $info ports] ,]
    puts $out [join $row \t]
}
close $out
puts "per register: $out_file"
puts "port clocks: done at $corner"
