# PINS OF RELEASE 1.0
# Chip integration has placed the abstract of release 1.0, so every pin
# stands where that release put it, fixed. The pin placer of the flow then
# finds nothing left to place.
source [file join [file dirname [info script]] pin_locations.tcl]
