# free sites next to a pin, for the buffers of the ports
set block [ord::get_db_block]

# rows and the sites that fixed cells already hold
set ::port_rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend ::port_rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth] [$box dy]]
}
set ::port_taken {}
foreach inst [$block getInsts] {
    if {![$inst isFixed] || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend ::port_taken [$box yMin] [list [$box xMin] [$box xMax]]
}

# the nearest free sites of a row for a cell of the given width, or nothing
proc port_free_x {row target width} {
    lassign $row y x0 x1 orient site
    set taken [expr {[dict exists $::port_taken $y] ? [dict get $::port_taken $y] : {}}]
    set candidates [list $target $x0 [expr {$x1 - $width}]]
    foreach span $taken {
        lappend candidates [lindex $span 1] [expr {[lindex $span 0] - $width}]
    }
    set best {}
    foreach x $candidates {
        set x [expr {$x0 + round(double($x - $x0) / $site) * $site}]
        if {$x < $x0 || $x + $width > $x1} continue
        set clear 1
        foreach span $taken {
            if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
                set clear 0
                break
            }
        }
        if {$clear && (![llength $best] || abs($x - $target) < abs($best - $target))} {
            set best $x
        }
    }
    return $best
}

# A buffer goes to the free sites nearest its pin and is held FIRM, so that neither
# legalization nor the placement improvement draws it back towards its loads.
proc port_place {inst target_x target_y} {
    set width [[$inst getMaster] getWidth]
    set best {}
    foreach row $::port_rows {
        lassign $row y x0 x1 orient site height
        set dy [expr {abs($y + $height / 2 - $target_y)}]
        if {[llength $best] && $dy >= [lindex $best 0]} continue
        set x [port_free_x $row [expr {$target_x - $width / 2}] $width]
        if {$x eq ""} continue
        set cost [expr {$dy + abs($x + $width / 2 - $target_x)}]
        if {![llength $best] || $cost < [lindex $best 0]} {
            set best [list $cost $x $y $orient]
        }
    }
    if {![llength $best]} {
        utl::error FLW 215 "no free site for [$inst getName]"
    }
    lassign $best cost x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    dict lappend ::port_taken $y [list $x [expr {$x + $width}]]
    return $cost
}
