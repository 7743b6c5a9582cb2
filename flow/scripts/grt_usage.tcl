read_db $::env(ODB)

set block [ord::get_db_block]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
    utl::error FLW 170 "$::env(ODB) holds no global route grid"
}
set to_um [expr {1.0 / [$block getDbUnitsPerMicron]}]
set die [$block getDieArea]
set xs [$grid getGridX]
set ys [$grid getGridY]

# routing layers by direction, those with tracks in the grid
set layers {horizontal {} vertical {}}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    if {[$grid getCapacity $layer 0 0] == 0 && [$grid getCapacity $layer [expr {[llength $xs] / 2}] [expr {[llength $ys] / 2}]] == 0} continue
    dict lappend layers [string tolower [$layer getDirection]] $layer
}
foreach direction {horizontal vertical} {
    if {![llength [dict get $layers $direction]]} {
        utl::error FLW 171 "no $direction layer has tracks in the global route grid"
    }
}

set out [open $::env(OUTPUT) w]
puts $out "die [expr {[$die xMin] * $to_um}] [expr {[$die yMin] * $to_um}] [expr {[$die xMax] * $to_um}] [expr {[$die yMax] * $to_um}]"
puts $out "layers horizontal [lmap layer [dict get $layers horizontal] {$layer getName}] vertical [lmap layer [dict get $layers vertical] {$layer getName}]"
puts $out "x [lmap value $xs {format %.3f [expr {$value * $to_um}]}]"
puts $out "y [lmap value $ys {format %.3f [expr {$value * $to_um}]}]"
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    puts $out "macro [$inst getName] [expr {[$box xMin] * $to_um}] [expr {[$box yMin] * $to_um}] [expr {[$box xMax] * $to_um}] [expr {[$box yMax] * $to_um}]"
}

# tracks and tracks taken in each gcell, by direction
set full 0
for {set column 0} {$column < [llength $xs]} {incr column} {
    for {set row 0} {$row < [llength $ys]} {incr row} {
        set line "gcell $column $row"
        foreach direction {horizontal vertical} {
            set capacity 0
            set usage 0
            foreach layer [dict get $layers $direction] {
                set capacity [expr {$capacity + [$grid getCapacity $layer $column $row]}]
                set usage [expr {$usage + [$grid getUsage $layer $column $row]}]
            }
            append line " [expr {int($capacity)}] [expr {int($usage)}]"
        }
        puts $out $line
    }
}
close $out
utl::report "wrote [llength $xs] x [llength $ys] gcells to $::env(OUTPUT)"
