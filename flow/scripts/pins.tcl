# frozen pins
# Every signal pin stays where the layout of release 1.0 placed it, since the SoC routes to
# those positions. The io placer that runs next finds no pin left to place.
set ::pin_block [ord::get_db_block]
set ::pin_file [file join [file dirname [info script]] .. pin_placement.tcl]

set ::pin_placed {}
set channel [open $::pin_file]
foreach line [split [read $channel] "\n"] {
    if {[regexp {^place_pin -pin_name (\S+) } $line -> name]} {
        lappend ::pin_placed $name
    }
}
close $channel
source $::pin_file

set missing {}
foreach bterm [$::pin_block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getName] ni $::pin_placed} {
        lappend missing [$bterm getName]
    }
}
if {[llength $missing]} {
    utl::error FLW 113 "ports without a frozen pin position: $missing"
}
utl::info FLW 114 "placed [llength $::pin_placed] pins at their frozen positions"
