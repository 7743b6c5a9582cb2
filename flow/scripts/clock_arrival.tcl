# mean register clock arrival of each clock at one corner and mode
foreach lib $::env(ARRIVAL_LIBS) {
    read_liberty $lib
}
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc $::env(ARRIVAL_SDC)
read_spef $::env(SPEF)
set_propagated_clock [all_clocks]

# Setup launches count from the late arrival and captures from the early one, as the
# timer does for a reference pin, so both are kept.
set out [open $::env(ARRIVAL_FILE) w]
foreach clock [lmap object [all_clocks] {get_name $object}] {
    set count 0
    set late 0.0
    set early 0.0
    foreach pin [all_registers -rise_clock $clock -clock_pins] {
        set late [expr {$late + [get_property $pin arrival_max_rise]}]
        set early [expr {$early + [get_property $pin arrival_min_rise]}]
        incr count
    }
    if {$count == 0} {
        error "clock $clock reaches no register"
    }
    puts $out [format "%s %d %.4f %.4f" $clock $count [expr {$late / $count}] [expr {$early / $count}]]
}
close $out
