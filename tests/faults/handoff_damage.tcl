# Deliberate test bug: one port budget of a hand-off SDC moves by change ps
# at every corner, on the first delay line that holds pattern. The read-back
# check must then fail.
lassign $argv file pattern change
set handle [open $file]
set lines [split [read $handle] \n]
close $handle

set found 0
set lines [lmap line $lines {
    if {!$found && [string first $pattern $line] >= 0 && [regexp {\[dict get \{([^\}]*)\}} $line -> values]} {
        set moved [dict map {corner value} $values { format %.3f [expr {$value + $change}] }]
        set line [string map [list "{$values}" "{$moved}"] $line]
        set found 1
    }
    set line
}]
if {!$found} {
    error "no delay line of $file holds $pattern"
}
set handle [open $file w]
puts -nonewline $handle [join $lines \n]
close $handle
puts "moved the delay of '$pattern' in $file by $change ps"
