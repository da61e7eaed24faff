set platform $::env(PLATFORM_DIR)
set corner $::env(HANDOFF_CORNER)
set corners [list [string tolower $corner] $corner]
set views $::env(HANDOFF_VIEWS)
set work $::env(HANDOFF_WORK)
source [file dirname [info script]]/../flow/libraries.tcl

# The AXI4-Lite ports are launched and captured on clk_cfg inside the block,
# although the block's Liberty relates them to clk, its only clock pin.
set port_clocks {s_axil_* clk_cfg * clk}

# LIMITS
# Only the tables that give clocks and port budgets are read: each
# [[timing.clock]] and [[timing.port]] entry becomes a dict of its keys.
proc read_limits {file} {
    set handle [open $file]
    set entries {}
    set table ""
    foreach line [split [read $handle] \n] {
        set line [string trim [regsub {#.*$} $line {}]]
        if {[regexp {^\[\[?([\w.]+)\]\]?$} $line -> name]} {
            set table $name
            if {$name in {timing.clock timing.port}} {
                lappend entries [list table $name]
            }
        } elseif {$table in {timing.clock timing.port} && [regexp {^(\w+)\s*=\s*(.*)$} $line -> key value]} {
            set value [string map {\[ "" \] "" , " " \" ""} $value]
            lset entries end [list {*}[lindex $entries end] $key $value]
        }
    }
    close $handle
    return $entries
}

proc first_entry {entries table name} {
    foreach entry $entries {
        if {[dict get $entry table] eq $table && [string match [dict get $entry name] $name]
                && (![dict exists $entry modes] || "func" in [dict get $entry modes])} {
            return $entry
        }
    }
    error "no $table entry of the limits matches $name"
}

set limits [read_limits $::env(HANDOFF_LIMITS)]

# DLC LIBERTY
set liberty $views/dlc_[string tolower $corner].lib
read_liberty $liberty
set block_cell [get_lib_cells */dlc]
set bits {}
foreach port [get_lib_pins -of_objects $block_cell] {
    if {[$port is_bus]} {
        set members [$port member_iterator]
        while {[$members has_next]} {
            set member [$members next]
            dict set bits [get_name $member] [get_property $member direction]
        }
        $members finish
    } else {
        dict set bits [get_name $port] [get_property $port direction]
    }
}

# ABSTRACT
# The LEF must carry exactly the Liberty's pins, besides its supply pins.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $views/dlc.lef
set abstract {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master getName] eq "dlc"} {
            set abstract [lmap term [$master getMTerms] {
                expr {[$term getSigType] in {POWER GROUND} ? [continue] : [$term getName]}
            }]
        }
    }
}
set lef_only [lmap name $abstract { expr {[dict exists $bits $name] ? [continue] : $name} }]
set liberty_only [lmap name [dict keys $bits] { expr {$name in $abstract ? [continue] : $name} }]
set failures {}
foreach name $lef_only {
    lappend failures "$name is in the LEF but not in the Liberty"
}
foreach name $liberty_only {
    lappend failures "$name is in the Liberty but not in the LEF"
}

# TOP NETLIST
# Every port of dlc gets a kit register of its own: inputs are driven from a
# launch register through the specification's port driver, outputs go to a
# capture register and carry its port load. The registers of clk_cfg ports
# hang on a clock gate that is opened by cfg_phase, as the chip rebuilds
# clk_cfg.
set port_limits [first_entry $limits timing.port *]
set driver [dict get $port_limits driver]
set load [dict get $port_limits load_ff]
proc clock_of {name} {
    global port_clocks
    foreach {pattern clock} $port_clocks {
        if {[string match $pattern $name]} {
            return $clock
        }
    }
}

proc net_name {name} {
    string map {[ _ ] {}} $name
}

set buses {}
foreach name [dict keys $bits] {
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> base index]} {
        dict lappend buses $base $index
    }
}

set top_file $work/top_$corner.v
set top [open $top_file w]
puts $top "module dlc_top (clk);"
puts $top "  input clk;"
puts $top "  wire block_clock, register_clock, cfg_clock, cfg_enable;"
dict for {base indices} $buses {
    puts $top "  wire \[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] $base;"
}
dict for {name direction} $bits {
    if {$name eq "clk"} continue
    if {![regexp {\[} $name]} {
        puts $top "  wire $name;"
    }
    puts $top "  wire [net_name $name]_[expr {$direction eq "input" ? "launch" : "capture"}];"
}
puts $top "  BUFx4_ASAP7_75t_L block_driver (.A(clk), .Y(block_clock));"
puts $top "  BUFx12f_ASAP7_75t_L register_driver (.A(clk), .Y(register_clock));"
puts $top "  INVx1_ASAP7_75t_L cfg_inverter (.A(cfg_phase), .Y(cfg_enable));"
puts $top "  ICGx1_ASAP7_75t_L cfg_gate (.CLK(register_clock), .ENA(cfg_enable), .SE(1'b0), .GCLK(cfg_clock));"
dict for {name direction} $bits {
    if {$name eq "clk"} continue
    set register_clock [expr {[clock_of $name] eq "clk_cfg" ? "cfg_clock" : "register_clock"}]
    set net [net_name $name]
    if {$direction eq "input"} {
        puts $top "  DFFHQNx1_ASAP7_75t_L launch_$net (.CLK($register_clock), .D(1'b0), .QN(${net}_launch));"
        puts $top "  $driver drive_$net (.A(${net}_launch), .Y($name));"
    } else {
        puts $top "  DFFHQNx1_ASAP7_75t_L capture_$net (.CLK($register_clock), .D($name), .QN(${net}_capture));"
    }
}
puts $top "  dlc u_dlc ([join [concat {.clk(block_clock)} [lmap name [dict keys $buses] {
    string cat . $name ( $name )
}] [lmap name [dict keys $bits] {
    expr {[regexp {\[} $name] || $name eq "clk" ? [continue] : ".$name\($name\)"}
}]] {, }]);"
puts $top "endmodule"
close $top

read_verilog $top_file
link_design dlc_top

# CLOCKS
set clock_period [expr {1000 * [dict get [first_entry $limits timing.clock clk] period_ns]}]
create_clock -name clk -period $clock_period [get_ports clk]
create_generated_clock -name clk_cfg -source [get_ports clk] -edges {1 2 5} [get_pins cfg_gate/GCLK]
set_propagated_clock [all_clocks]
foreach name [dict keys $bits] {
    if {[dict get $bits $name] eq "output"} {
        set_load $load [get_nets $name]
    }
}

# REGISTER LATENCY
# The Liberty's clock tree paths give the early and late latency to the
# block's registers, taken at the slew that the clock pin sees here.
proc clock_tree_path {liberty kind slew} {
    set handle [open $liberty]
    set text [read $handle]
    close $handle
    set start [string first {pin("clk")} $text]
    set at [string first "timing_type : ${kind}_clock_tree_path;" $text $start]
    if {$start < 0 || $at < 0} {
        error "$liberty has no $kind clock tree path on clk"
    }
    regexp -start $at {cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} $text -> template values
    set pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\)\s*\{[^\}]*index_1\("([^"]*)"\)}]
    regexp $pattern $text -> index
    set index [split $index ,]
    set values [split $values ,]
    for {set i 1} {$i < [llength $index] - 1 && [lindex $index $i] < $slew} {incr i} {}
    set x0 [lindex $index $i-1]
    set x1 [lindex $index $i]
    set y0 [lindex $values $i-1]
    set y1 [lindex $values $i]
    expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}
}

# Early and late arrival at a pin from the rising edge of clk, over both
# transitions of the pin; empty where clk does not reach it.
proc rise_arrival {pin} {
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    set number {(-?[0-9.]+(?:e-?[0-9]+)?)}
    set early {}
    set late {}
    foreach way {r f} {
        if {[regexp "\\(clk \\^\\)\[^\n\]* $way $number:$number" $text -> one other]} {
            lappend early $one
            lappend late $other
        }
    }
    if {![llength $early]} {
        return {}
    }
    list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]
}

set clock_pin [get_pins u_dlc/clk]
set clock_slew [get_property $clock_pin slew_max_rise]
set tree_early [clock_tree_path $liberty min $clock_slew]
set tree_late [clock_tree_path $liberty max $clock_slew]
lassign [rise_arrival $clock_pin] pin_early pin_late

# REFERENCE LATENCY
# The budgets count from the mean clock arrival at the registers of the
# port's own clock, the register that at_mean_arrival picks, here measured
# on the netlist from the clk pin. The Liberty's clock tree paths above give
# only the earliest and the latest register, and clk_cfg's registers sit
# behind its gate.
set reference {}
set handle [open $::env(HANDOFF_ARRIVAL)]
foreach line [split [string trim [read $handle]] \n] {
    lassign $line name clock early late register absolute_early absolute_late
    if {$absolute_late eq ""} {
        error "$::env(HANDOFF_ARRIVAL) gives no arrival from the clk pin for $clock"
    }
    dict set reference $clock [list $absolute_early $absolute_late]
}
close $handle

# PORTS
# Inputs give the setup and hold that the Liberty demands at the pin, outputs
# the clock-to-output delay (late and early), all against the clock at the
# block's clk pin. The budgets count from the mean register clock, here the
# latency above, and take the specification's clock uncertainty.
set figures {}
dict for {name direction} $bits {
    if {$name eq "clk"} continue
    set pin [get_pins u_dlc/$name]
    if {$direction eq "input"} {
        # A path end lives only until the next search, so each margin is
        # read at once.
        set margins {}
        foreach side {max min} {
            set path_end [lindex [find_timing_paths -to $pin -path_delay $side] 0]
            if {$path_end ne ""} {
                lappend margins [expr {1e12 * [$path_end margin]}]
            }
        }
        dict set figures $name [expr {[llength $margins] == 2 ? $margins : "none"}]
    } else {
        set arrival [rise_arrival $pin]
        if {![llength $arrival]} {
            dict set figures $name none
            continue
        }
        dict set figures $name [list [expr {[lindex $arrival 1] - $pin_late}] [expr {[lindex $arrival 0] - $pin_early}]]
    }
}

# NETLIST SLACK AND MEMORIES
# The same ports timed on the netlist with the sign-off constraints, for
# comparison, and whether their worst paths pass through a memory.
set netlist {}
set handle [open $::env(HANDOFF_NETLIST_SLACKS)]
foreach line [split [string trim [read $handle]] \n] {
    if {[lindex $line 0] eq "port"} {
        dict set netlist [lindex $line 1] [lrange $line 3 6]
    }
}
close $handle

# TABLE BY GROUP
proc group_of {name} {
    global limits
    set group [dict get [first_entry $limits timing.port $name] name]
    expr {$group eq "*" ? "others" : $group}
}

set rows {}
dict for {name values} $figures {
    set direction [dict get $bits $name]
    set group [group_of $name]
    set key [list $group $direction]
    dict lappend rows $key $name
}

puts [format "port budgets against %s at %s: clock pin slew %.1f ps, Liberty register latency %.1f ps early and %.1f ps late" \
    [file tail $liberty] $corner $clock_slew $tree_early $tree_late]
dict for {clock values} $reference {
    puts [format "mean register arrival of %s from the clk pin: %.1f ps early and %.1f ps late" $clock {*}$values]
}
puts ""
puts "Liberty figures at the pin: setup and hold of inputs, clock to output of outputs (late, early)."
puts "Margins count the budget from the mean register arrival of the port's clock, late for setup and"
puts "early for hold, with the specification's uncertainty. The netlist columns are the same ports timed"
puts "on the netlist."
puts ""
puts [format "%-10s %-4s %5s %-8s %7s %7s %9s %9s %9s %9s %9s %9s" group dir ports clock period budget \
    "Liberty" "Liberty" "margin" "margin" "netlist" "netlist"]
puts [format "%-10s %-4s %5s %-8s %7s %7s %9s %9s %9s %9s %9s %9s" "" "" "" "" (ps) (ps) \
    "setup or" "hold or" setup hold setup hold]
puts [format "%-10s %-4s %5s %-8s %7s %7s %9s %9s" "" "" "" "" "" "" "late out" "early out"]
set estimate 0
foreach key [lsort [dict keys $rows]] {
    set names [dict get $rows $key]
    lassign $key group direction
    set clock [clock_of [lindex $names 0]]
    set entry [first_entry $limits timing.port [lindex $names 0]]
    set period [expr {1000 * [dict get [first_entry $limits timing.clock $clock] period_ns]}]
    lassign [dict get [first_entry $limits timing.clock $clock] uncertainty_ns] hold_uncertainty setup_uncertainty
    set hold_uncertainty [expr {1000 * $hold_uncertainty}]
    set setup_uncertainty [expr {1000 * $setup_uncertainty}]
    set way [expr {$direction eq "input" ? "input" : "output"}]
    if {[dict exists $entry ${way}_ns]} {
        lassign [dict get $entry ${way}_ns] budget_min budget_max
        set budget_min [expr {1000 * $budget_min}]
        set budget_max [expr {1000 * $budget_max}]
    } else {
        lassign [dict get $entry ${way}_pct] budget_min budget_max
        set budget_min [expr {$period * $budget_min / 100.0}]
        set budget_max [expr {$period * $budget_max / 100.0}]
    }

    lassign [dict get $reference $clock] latency_early latency_late
    set timed [lmap name $names { expr {[dict get $figures $name] eq "none" ? [continue] : $name} }]
    if {![llength $timed]} {
        puts [format "%-10s %-4s %5d %-8s %7.0f %7.0f %9s" $group [dict get {input in output out} $direction] \
            [llength $names] $clock $period $budget_max "no arc"]
        continue
    }
    set late [tcl::mathfunc::max {*}[lmap name $timed { lindex [dict get $figures $name] 0 }]]
    if {$direction eq "input"} {
        set early [tcl::mathfunc::max {*}[lmap name $timed { lindex [dict get $figures $name] 1 }]]
        set setup_margin [expr {$period - $setup_uncertainty - $late - $latency_late - $budget_max}]
        set hold_margin [expr {$latency_early + $budget_min - $early - $hold_uncertainty}]
    } else {
        set early [tcl::mathfunc::min {*}[lmap name $timed { lindex [dict get $figures $name] 1 }]]
        set setup_margin [expr {$period + $latency_late - $setup_uncertainty - $budget_max - $late}]
        set hold_margin [expr {$early - $latency_early - $hold_uncertainty + $budget_min}]
    }

    set netlist_setup {}
    set netlist_hold {}
    set memory 0
    foreach name $timed {
        if {[dict exists $netlist $name]} {
            lassign [dict get $netlist $name] setup hold memory_setup memory_hold
            lappend netlist_setup $setup
            lappend netlist_hold $hold
            if {$memory_setup eq "1" || $memory_hold eq "1"} {
                set memory 1
            }
        }
    }
    set mark [expr {$memory ? "*" : ""}]
    if {$memory} {
        set estimate 1
    }
    puts [format "%-10s %-4s %5d %-8s %7.0f %7.0f %9s %9s %9s %9s %9s %9s" $group [dict get {input in output out} $direction] \
        [llength $names] $clock $period $budget_max [format %.1f%s $late $mark] [format %.1f%s $early $mark] \
        [format %.1f%s $setup_margin $mark] [format %.1f%s $hold_margin $mark] \
        [expr {[llength $netlist_setup] ? [format %.1f [tcl::mathfunc::min {*}$netlist_setup]] : "-"}] \
        [expr {[llength $netlist_hold] ? [format %.1f [tcl::mathfunc::min {*}$netlist_hold]] : "-"}]]
    foreach check {setup hold} {
        if {[set ${check}_margin] < 0} {
            lappend failures [format "%s %s at %s: the Liberty breaks the budget by %.1f ps in %s" \
                $group $direction $corner [expr {-[set ${check}_margin]}] $check]
        }
    }
}
puts ""
if {$estimate} {
    puts "* passes through a memory, whose model is typical only: an estimate"
}

# VERDICT
foreach failure $failures {
    puts "FAIL $failure"
}
if {[llength $failures]} {
    puts "check-handoff-liberty at $corner: [llength $failures] failures"
    exit 1
}
puts "check-handoff-liberty at $corner: every port group meets its budget"
