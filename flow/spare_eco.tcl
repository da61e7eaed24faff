read_db $::env(SPARE_ECO_FROM)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set reach $::env(DLC_SPARE_REACH)
if {![string is double -strict $reach] || $reach <= 0} {
    utl::error FLW 61 "DLC_SPARE_REACH must be a distance in um, not '$reach'."
}

# SPARE KINDS
set masters {}
set plan_file [open $::env(DLC_SPARE_PLAN)]
foreach line [split [read $plan_file] "\n"] {
    set words [regexp -all -inline {\S+} [lindex [split $line "#"] 0]]
    if {[lindex $words 0] eq "spare"} {
        dict set masters [lindex $words 1] [lindex $words 2]
    }
}
close $plan_file
if {![dict size $masters]} {
    utl::error FLW 61 "The spare plan $::env(DLC_SPARE_PLAN) names no spare kinds."
}

# CHANGE FILE
# Every line is read and checked against the database before anything is
# changed, so a bad file leaves no half-made change behind. The pins and nets
# that the lines touch are followed in a model of their own: net_pins holds
# each touched net's terminals and pin_net each touched pin's net.
set change_file $::env(SPARE_ECO_CHANGE)
set cells {}
set new_nets {}
set steps {}
set net_pins {}
set pin_net {}
set new_pins {}

proc change_error {id number text} {
    utl::error FLW $id "[file tail $::change_file] line $number: $text"
}

# Pins of new cells are written CELL/PIN with the cell's name from the file.
# Every other pin is INSTANCE/PIN, the instance named as the netlist or the
# timer prints it, and is found by the database's own lookup.
proc resolve_pin {name number} {
    set slash [string last / $name]
    set owner [string range $name 0 [expr {$slash - 1}]]
    set terminal [string range $name [expr {$slash + 1}] end]
    if {$slash > 0 && [dict exists $::cells $owner]} {
        set master [$::db findMaster [dict get $::cells $owner master]]
        set mterm [$master findMTerm $terminal]
        if {$mterm eq "NULL" || [$mterm getSigType] in {POWER GROUND}} {
            change_error 63 $number "cell $owner ([$master getName]) has no signal pin $terminal."
        }
        return [list new $owner $terminal]
    }
    set iterm [$::block findITerm $name]
    if {$slash <= 0 || $iterm eq "NULL"} {
        change_error 63 $number "no instance pin $name in the layout."
    }
    if {[[$iterm getInst] isDoNotTouch]} {
        change_error 61 $number "$name belongs to a dont_touch cell. Spares are taken with cell lines."
    }
    return [list old $iterm]
}

proc resolve_net {name number} {
    if {[dict exists $::new_nets $name]} {
        return $name
    }
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        change_error 63 $number "no net $name in the layout and none declared above."
    }
    if {[$net isDoNotTouch]} {
        change_error 61 $number "net $name is dont_touch."
    }
    return [$net getName]
}

# The terminals of a net already in the layout are loaded on first use.
proc touch_net {name} {
    if {[dict exists $::net_pins $name]} {
        return
    }
    set pins {}
    if {![dict exists $::new_nets $name]} {
        set net [$::block findNet $name]
        foreach iterm [$net getITerms] {
            lappend pins [list old $iterm]
            dict set ::pin_net [list old $iterm] $name
        }
        foreach bterm [$net getBTerms] {
            lappend pins [list port $bterm]
        }
    }
    dict set ::net_pins $name $pins
}

proc current_net {pin} {
    if {[dict exists $::pin_net $pin]} {
        return [dict get $::pin_net $pin]
    }
    if {[lindex $pin 0] eq "old"} {
        set net [[lindex $pin 1] getNet]
        if {$net ne "NULL"} {
            touch_net [$net getName]
            return [$net getName]
        }
    }
    return ""
}

set refused {size resize swap place move create insert add remove delete buffer}
set number 0
set in [open $change_file]
foreach line [split [read $in] "\n"] {
    incr number
    set words [regexp -all -inline {\S+} [lindex [split $line "#"] 0]]
    if {![llength $words]} {
        continue
    }
    set verb [string tolower [lindex $words 0]]
    set count [llength $words]
    if {$verb in $refused} {
        change_error 62 $number "'$verb' would create, move or resize a cell, and a metal-only change may only\
            reconnect spares that are already placed."
    }
    switch -- $verb {
        cell {
            if {$count < 3} {
                change_error 61 $number "write 'cell NAME KIND', or 'cell NAME KIND KIND ...' for kinds in order of choice."
            }
            set name [lindex $words 1]
            set kinds [lrange $words 2 end]
            foreach kind $kinds {
                if {![dict exists $masters $kind]} {
                    change_error 63 $number "no spare kind '$kind' in the spare plan ([join [dict keys $masters] {, }])."
                }
                set pins [lsort [lmap mterm [[$db findMaster [dict get $masters [lindex $kinds 0]]] getMTerms] {
                    expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : [$mterm getName]}
                }]]
                set other [lsort [lmap mterm [[$db findMaster [dict get $masters $kind]] getMTerms] {
                    expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : [$mterm getName]}
                }]]
                if {$pins ne $other} {
                    change_error 61 $number "kinds [lindex $kinds 0] and $kind have different pins, so one cannot stand for the other."
                }
            }
            set kind [lindex $kinds 0]
            if {![regexp {^[A-Za-z_][A-Za-z0-9_]*$} $name]} {
                change_error 61 $number "a new cell's name is a plain word, not '$name'."
            }
            if {[dict exists $cells $name] || [$block findInst $name] ne "NULL"} {
                change_error 64 $number "cell name $name is taken by a cell above or by an instance of the layout."
            }
            dict set cells $name [dict create kind $kind kinds $kinds master [dict get $masters $kind] line $number]
        }
        net {
            if {$count != 2} {
                change_error 61 $number "write 'net NAME'."
            }
            set name [lindex $words 1]
            if {[dict exists $new_nets $name] || [$block findNet $name] ne "NULL"} {
                change_error 64 $number "net $name is declared above or is already in the layout."
            }
            dict set new_nets $name $number
            dict set net_pins $name {}
            lappend steps [list net $name]
        }
        disconnect {
            if {$count != 2} {
                change_error 61 $number "write 'disconnect INSTANCE/PIN'."
            }
            set pin [resolve_pin [lindex $words 1] $number]
            if {[lindex $pin 0] eq "new"} {
                change_error 61 $number "pins of new cells are only connected, and their other inputs stay tied."
            }
            set net [current_net $pin]
            if {$net eq ""} {
                change_error 63 $number "[lindex $words 1] is on no net."
            }
            dict set net_pins $net [lsearch -all -inline -exact -not [dict get $net_pins $net] $pin]
            dict set pin_net $pin ""
            lappend steps [list disconnect $pin $net]
        }
        connect {
            if {$count != 3} {
                change_error 61 $number "write 'connect PIN NET'."
            }
            set pin [resolve_pin [lindex $words 1] $number]
            set net [resolve_net [lindex $words 2] $number]
            touch_net $net
            if {[lindex $pin 0] eq "new"} {
                if {[dict exists $new_pins [lrange $pin 1 2]]} {
                    change_error 64 $number "[lindex $words 1] is connected twice."
                }
                dict set new_pins [lrange $pin 1 2] $net
            } elseif {[set old [current_net $pin]] ne ""} {
                change_error 63 $number "[lindex $words 1] is still on net $old and must be disconnected first."
            }
            dict lappend net_pins $net $pin
            dict set pin_net $pin $net
            lappend steps [list connect $pin $net]
        }
        default {
            change_error 61 $number "unknown line '[lindex $words 0]'. The lines are cell, net, disconnect and connect."
        }
    }
}
close $in
if {![llength $steps]} {
    utl::error FLW 61 "[file tail $change_file] changes nothing."
}
dict for {name cell} $cells {
    if {![llength [dict filter $new_pins key [list $name *]]]} {
        change_error 61 [dict get $cell line] "cell $name is connected to nothing."
    }
}

# Every net that the change leaves with terminals has exactly one driver.
proc is_driver {pin} {
    lassign $pin type object terminal
    switch -- $type {
        old { return [$object isOutputSignal] }
        port { return [expr {[$object getIoType] eq "INPUT"}] }
        new {
            set master [$::db findMaster [dict get $::cells $object master]]
            return [expr {[[$master findMTerm $terminal] getIoType] eq "OUTPUT"}]
        }
    }
}
dict for {net pins} $net_pins {
    set drivers 0
    foreach pin $pins {
        incr drivers [is_driver $pin]
    }
    if {[llength $pins] && $drivers != 1} {
        utl::error FLW 61 "[file tail $change_file]: net $net would have $drivers drivers."
    }
}

# SPARES
# A spare is free while no output of it drives a net with another terminal.
# Each new cell takes the nearest free spare of its kind, measured from the
# centre of the pins that will share a net with it.
proc pin_point {pin} {
    lassign $pin type object
    if {$type eq "old"} {
        lassign [$object getAvgXY] found x y
        if {$found} {
            return [list $x $y]
        }
        set box [[$object getInst] getBBox]
    } elseif {$type eq "port"} {
        set box [$object getBBox]
    } else {
        return {}
    }
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# An earlier change may have left a spare's output without a load, so its
# inputs must also still hang on the group's tie net, the flop's clock aside.
proc is_free {inst} {
    regexp {^spare_g[0-9]+} [$inst getName] group
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        set mterm [$iterm getMTerm]
        if {$net eq "NULL" || [$mterm getSigType] in {POWER GROUND CLOCK} || [$mterm getName] eq "CLK"} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                return 0
            }
        } elseif {[$net getName] ne "${group}_tie_lo"} {
            return 0
        }
    }
    return 1
}

set spares {}
dict for {name cell} $cells {
    set points {}
    dict for {key net} [dict filter $new_pins key [list $name *]] {
        foreach pin [dict get $net_pins $net] {
            if {[llength [set point [pin_point $pin]]]} {
                lappend points $point
            }
        }
    }
    if {![llength $points]} {
        change_error 63 [dict get $cell line] "cell $name shares a net with no pin of the layout, so it has no place to\
            take a spare from."
    }
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    set x [expr {$x / [llength $points]}]
    set y [expr {$y / [llength $points]}]

    # Kinds are tried in the order written; the first with a free spare in
    # reach gives the cell.
    set nearest {}
    foreach kind [dict get $cell kinds] {
        set best ""
        set best_distance 0
        foreach inst [$block getInsts] {
            if {![string match "spare_g*_${kind}_*" [$inst getName]]
                || [[$inst getMaster] getName] ne [dict get $masters $kind]
                || [dict exists $spares [$inst getName]] || ![is_free $inst]} {
                continue
            }
            set box [$inst getBBox]
            set distance [expr {hypot(([$box xMin] + [$box xMax]) / 2.0 - $x, ([$box yMin] + [$box yMax]) / 2.0 - $y) / $dbu}]
            if {$best eq "" || $distance < $best_distance} {
                set best $inst
                set best_distance $distance
            }
        }
        if {$best ne "" && $best_distance <= $reach} {
            break
        }
        lappend nearest [expr {$best eq "" ? "none of kind $kind is left" : [format "the nearest of kind %s lies %.1f um away" $kind $best_distance]}]
        set best ""
    }
    if {$best eq ""} {
        change_error 65 [dict get $cell line] [format "no free spare of kind %s lies within %s um of (%.2f, %.2f) um,\
            where cell %s is wanted: %s." [join [dict get $cell kinds] " or "] $reach [expr {$x / $dbu}] [expr {$y / $dbu}] \
            $name [join $nearest ", "]]
    }
    dict set cells $name kind $kind
    dict set cells $name master [dict get $masters $kind]
    dict set spares [$best getName] $name
    dict set cells $name inst $best
    dict set cells $name distance $best_distance
    dict set cells $name wanted [list [expr {$x / $dbu}] [expr {$y / $dbu}]]
    utl::report [format "Cell %s (%s): %s at %.1f um" $name $kind [$best getName] $best_distance]
}

# INSTANCE GUARD
# The change may reconnect cells and nothing more. Every instance's name,
# master, place, orientation and status are taken now and compared once the
# router is done, since the router may also move neighbours.
proc instance_table {block} {
    set table {}
    foreach inst [$block getInsts] {
        dict set table [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
            [$inst getPlacementStatus]]
    }
    return $table
}
set instances_before [instance_table $block]

# RECONNECT
set_routing_layers -signal M2-M7 -clock M2-M7
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M6 0.20
global_route -start_incremental

# The database refuses to reconnect a dont_touch cell or net, and every spare
# and tie net is one. The mark is lifted from the spares in use and their
# nets while their pins move, and set again afterwards.
set held {}
dict for {name cell} $cells {
    set inst [dict get $cell inst]
    lappend held $inst
    foreach iterm [$inst getITerms] {
        if {[set net [$iterm getNet]] ne "NULL" && [$net isDoNotTouch]} {
            lappend held $net
        }
    }
}
set held [lsort -unique $held]
foreach object $held {
    $object setDoNotTouch 0
}

set touched {}
foreach step $steps {
    lassign $step action pin name
    if {$action eq "net"} {
        odb::dbNet_create $block $pin
        continue
    }
    if {[lindex $pin 0] eq "new"} {
        set inst [dict get $cells [lindex $pin 1] inst]
        set iterm [$inst findITerm [lindex $pin 2]]
    } else {
        set iterm [lindex $pin 1]
    }
    if {$action eq "disconnect"} {
        $iterm disconnect
    } else {
        # A spare's inputs hang on its group's tie net until they are used.
        if {[set tie [$iterm getNet]] ne "NULL"} {
            dict set touched [$tie getName] 1
            $iterm disconnect
        }
        $iterm connect [$block findNet $name]
    }
    dict set touched $name 1
}
foreach object $held {
    $object setDoNotTouch 1
}

foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
utl::report "Nets to route again: [dict size $touched]"

# ROUTE
# The router can stop on a pin without access on a net that the change left
# alone (DRT-1231). The wires of the nets that its message names are taken
# off too, and it runs again.
set route_start [clock milliseconds]
global_route -end_incremental -congestion_report_file [file rootname $::env(SPARE_ECO_TO)]_congestion.rpt
set drc_report [file rootname $::env(SPARE_ECO_TO)]_drc.rpt
set rerouted [dict keys $touched]
for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1 -drc_report_iter_step 5} message]} {
        break
    }
    set named {}
    foreach word [regexp -all -inline {[^\s'"`,;()]+} $message] {
        set net [$block findNet $word]
        if {$net eq "NULL" && [string first / $word] > 0} {
            set iterm [$block findITerm $word]
            set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
        }
        if {$net ne "NULL" && [$net getWire] ne "NULL" && ![$net isSpecial]} {
            odb::dbWire_destroy [$net getWire]
            lappend named [$net getName]
        }
    }
    if {![llength $named]} {
        utl::error FLW 67 "The router stopped and named no net whose wires could be taken off: $message"
    }
    if {$attempt == 3} {
        utl::error FLW 67 "The router stopped three times, last with: $message"
    }
    utl::warn FLW 68 "The router stopped. Routing [llength $named] more nets again ([join $named {, }])."
    lappend rerouted {*}$named
}
set route_seconds [expr {([clock milliseconds] - $route_start) / 1000.0}]

set violations 0
if {[file exists $drc_report] && [file size $drc_report]} {
    set report_file [open $drc_report]
    set violations [regexp -all -line {violation type} [read $report_file]]
    close $report_file
    utl::error FLW 67 "The router left violations ($violations marked as such) in $drc_report."
}
foreach name [lsort -unique $rerouted] {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        utl::error FLW 67 "Net $name has no wire after routing."
    }
}

# INSTANCE GUARD
set differences {}
set instances_after [instance_table $block]
dict for {name entry} $instances_before {
    if {![dict exists $instances_after $name]} {
        lappend differences "$name removed"
    } elseif {[dict get $instances_after $name] ne $entry} {
        lappend differences "$name from {$entry} to {[dict get $instances_after $name]}"
    }
}
dict for {name entry} $instances_after {
    if {![dict exists $instances_before $name]} {
        lappend differences "$name added"
    }
}
if {[llength $differences]} {
    utl::error FLW 66 "[llength $differences] instances were created, moved or resized, so the change is not metal-only:\
        [join [lrange $differences 0 9] {; }]"
}
set guard "passed, [dict size $instances_after] instances with the same master, place, orientation and status"
utl::report "Instance guard $guard"

write_db $::env(SPARE_ECO_TO)

# REPORT
set out [open $::env(SPARE_ECO_REPORT) w]
puts $out "change [file tail $change_file]"
puts $out "database $::env(SPARE_ECO_FROM)"
puts $out ""
puts $out [format "%-6s %-7s %-26s %-18s %s" cell kind spare "wanted at (um)" "distance (um)"]
dict for {name cell} $cells {
    lassign [dict get $cell wanted] x y
    puts $out [format "%-6s %-7s %-26s %-18s %.1f" $name [dict get $cell kind] [[dict get $cell inst] getName] \
        [format "%.2f %.2f" $x $y] [dict get $cell distance]]
}
puts $out ""
puts $out "nets rerouted [llength [lsort -unique $rerouted]]: [join [lsort -unique $rerouted] { }]"
puts $out [format "routing time %.1f s (global and detailed, %d router runs)" $route_seconds $attempt]
puts $out "router violations $violations"
puts $out "instance guard $guard"
close $out
