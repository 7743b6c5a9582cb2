# clock insertion delay of every tree at one corner
# The latency of each register clock pin is read from the propagated tree; the
# memories' own early branch is left out, since the limit binds the registers.
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
}

set limit $::env(LIMIT)
set failed 0
foreach clock $::env(CLOCKS) {
    set latest 0.0
    set earliest 1e9
    set count 0
    foreach pin [all_registers -clock $clock -clock_pins] {
        set cell [$pin instance]
        if {[[[[ord::get_db_block] findInst [get_full_name $cell]] getMaster] isBlock]} continue
        if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] {sta::is_clock $out}]} continue
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival eq "INF"} {
            puts "clock insertion: no arrival at [get_full_name $pin]"
            exit 1
        }
        set latest [expr {max($latest, $arrival)}]
        set earliest [expr {min($earliest, $arrival)}]
        incr count
    }
    if {!$count} {
        puts "clock insertion: no registers on $clock"
        exit 1
    }
    set verdict [expr {$latest <= $limit ? "pass" : "FAIL"}]
    puts [format "clock insertion %s %s: %d registers, %.3f to %.3f ns (limit %.2f) %s" \
        $::env(CORNER) $clock $count $earliest $latest $limit $verdict]
    if {$latest > $limit} {
        set failed 1
    }
}
exit $failed
