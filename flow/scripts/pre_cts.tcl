# memory clock pins off the clock
# The tree builder would balance the memories with the registers on one macro tree. The
# reads need their clock about 1.1 ns early, so the pins are taken off here and get a
# branch of their own once the register tree stands (memory_clock.tcl).
set ::memory_clock_cut {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
        if {[sta::is_clock [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]]} {
            lappend ::memory_clock_cut [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
            $iterm disconnect
        }
    }
}
if {![llength $::memory_clock_cut]} {
    utl::error FLW 161 "no memory clock pin found"
}
utl::info FLW 162 "took [llength $::memory_clock_cut] memory clock pins off the clock"
