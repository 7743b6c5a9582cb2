# clock insertion delay of every tree at one corner
# The latency of each register clock pin is read from the propagated tree on the
# sign-off extraction of that corner; the memories' own early branch is left out,
# since the limit binds the registers.
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# extraction
# Every driver with a load must be annotated, or its net would be timed as a bare
# pin. Only the spare cells' outputs drive nothing.
if {![info exists ::env(SPEF)] || ![file readable $::env(SPEF)]} {
    puts "clock insertion: no extraction for $::env(CORNER)"
    exit 1
}
if {[catch {read_spef $::env(SPEF)} message]} {
    puts "clock insertion: $::env(SPEF) not read: $message"
    exit 1
}
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [split [sta::redirect_string_end] "\n"]
set counts [lsearch -all -inline -regexp $annotation {^Found \d+ (partially )?unannotated drivers\.$}]
if {[llength $counts] != 2} {
    puts "clock insertion: annotation report not understood"
    exit 1
}
set unannotated 0
set unloaded 0
foreach line $annotation {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set driver [get_pins -quiet $name]
    if {![llength $driver]} {
        set driver [get_ports -quiet $name]
    }
    if {![llength $driver]} {
        puts "clock insertion: annotation report names $name, which is no pin or port"
        exit 1
    }
    set net [get_nets -quiet -of_objects $driver]
    set ends [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]]}]
    if {$ends > 1} {
        incr unannotated
    } else {
        incr unloaded
    }
}
if {$unannotated} {
    puts "clock insertion: $::env(SPEF) leaves $unannotated loaded drivers without parasitics"
    exit 1
}
puts "clock insertion $::env(CORNER): every loaded driver annotated, $unloaded unloaded outputs not"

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
    puts [format "clock insertion %s %s: %d registers, %.3f to %.3f ns (limit %.2f, %s) %s" \
        $::env(CORNER) $clock $count $earliest $latest $limit [file tail $::env(SPEF)] $verdict]
    if {$latest > $limit} {
        set failed 1
    }
}
exit $failed
