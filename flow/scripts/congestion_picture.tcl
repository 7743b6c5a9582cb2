foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

# macros and blockages, with a marker on each gcell edge over capacity
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/Macro" visible true
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Misc/Scale bar" visible true
if {$::env(REPORT) ne ""} {
    set markers [odb::dbMarkerCategory_fromTR [[ord::get_db] getChip] congestion $::env(REPORT)]
    gui::select_marker_category $markers
    utl::report "[$markers getMarkerCount] gcell edges over capacity"
} else {
    utl::report "no congestion report: no gcell edge over capacity"
}

# the macros and 100 um around them, within the die
set block [ord::get_db_block]
set die [$block getDieArea]
set margin [ord::microns_to_dbu 100]
set box {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set edges [list [[$inst getBBox] xMin] [[$inst getBBox] yMin] [[$inst getBBox] xMax] [[$inst getBBox] yMax]]
    if {![llength $box]} {
        set box $edges
    } else {
        set box [list [expr {min([lindex $box 0], [lindex $edges 0])}] [expr {min([lindex $box 1], [lindex $edges 1])}] \
                     [expr {max([lindex $box 2], [lindex $edges 2])}] [expr {max([lindex $box 3], [lindex $edges 3])}]]
    }
}
set area [list [expr {max([lindex $box 0] - $margin, [$die xMin])}] [expr {max([lindex $box 1] - $margin, [$die yMin])}] \
              [expr {min([lindex $box 2] + $margin, [$die xMax])}] [expr {min([lindex $box 3] + $margin, [$die yMax])}]]
save_image -area [lmap value $area {ord::dbu_to_microns $value}] -width 640 $::env(IMAGE)
exit
