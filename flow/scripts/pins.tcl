# pins on the outline of release 2.0
# Every signal pin keeps the edge, layer, group and order along its edge that the layout of
# release 1.0 gave it (flow/pin_placement.tcl). Each group is moved into its window on this
# outline, keeping its spacing, or spread evenly over the window where it filled its window
# before.
set ::pin_block [ord::get_db_block]
set ::pin_dbu [$::pin_block getDbUnitsPerMicron]
set ::pin_file [file join [file dirname [info script]] .. pin_placement.tcl]

proc pin_um {value} {
    return [expr {double($value) / $::pin_dbu}]
}

proc pin_macro_box {pattern} {
    set found {}
    foreach inst [$::pin_block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {![llength $found]} {
        utl::error FLW 115 "no macro matches $pattern"
    }
    set box {}
    foreach inst $found {
        set bbox [$inst getBBox]
        set corners [list [pin_um [$bbox xMin]] [pin_um [$bbox yMin]] [pin_um [$bbox xMax]] [pin_um [$bbox yMax]]]
        if {![llength $box]} {
            set box $corners
        } else {
            lassign $box x0 y0 x1 y1
            lassign $corners a0 b0 a1 b1
            set box [list [expr {min($x0, $a0)}] [expr {min($y0, $b0)}] [expr {max($x1, $a1)}] [expr {max($y1, $b1)}]]
        }
    }
    return $box
}

# old positions
set ::pin_old {}
set channel [open $::pin_file]
foreach line [split [read $channel] "\n"] {
    if {[regexp {^place_pin -pin_name (\S+) -layer (\S+) -location \{(\S+) (\S+)\}} $line -> name layer x y]} {
        dict set ::pin_old $name [list $layer $x $y]
    }
}
close $channel

set missing {}
foreach bterm [$::pin_block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![dict exists $::pin_old [$bterm getName]]} {
        lappend missing [$bterm getName]
    }
}
if {[llength $missing]} {
    utl::error FLW 113 "ports without a position in release 1.0's pin placement: $missing"
}

# windows of this outline
set die [$::pin_block getDieArea]
set die_x0 [pin_um [$die xMin]]
set die_y0 [pin_um [$die yMin]]
set die_x1 [pin_um [$die xMax]]
set die_y1 [pin_um [$die yMax]]
set middle_x [expr {($die_x0 + $die_x1) / 2.0}]
set middle_y [expr {($die_y0 + $die_y1) / 2.0}]
set ring [pin_macro_box "*u_ring*u_macro*"]
set lines [pin_macro_box "*u_wifi_det*u_macro*"]

# group: edge, port patterns, window along the edge, where the group stands in it
set groups [list \
    [list west {rf_*} [expr {$middle_y - 100.0}] [expr {$middle_y + 100.0}] centre] \
    [list north {ble_* ant_*} [expr {$die_x0 + 20.0}] [expr {[lindex $ring 0] - 10.0}] high] \
    [list east {wifi_*} [expr {[lindex $lines 3] + 10.0}] [expr {[lindex $ring 1] - 10.0}] fill] \
    [list south {axi_* irq} [expr {$die_x0 + 20.0}] [expr {$middle_x - 60.0}] high] \
    [list south {clk aclk rst_n aresetn} [expr {$middle_x - 40.0}] [expr {$middle_x + 40.0}] centre] \
    [list south {scan_* test_mode} [expr {$middle_x + 60.0}] [expr {[lindex $lines 0] - 10.0}] fill]]

proc pin_edge {layer x y} {
    if {$layer eq "Metal2"} {
        return [expr {$y < 1.0 ? "south" : "north"}]
    }
    return [expr {$x < 1.0 ? "west" : "east"}]
}

# track positions along an edge, and the pitch of two tracks between pins
proc pin_tracks {layer edge} {
    set grid [$::pin_block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    if {$edge in {north south}} {
        set values [$grid getGridX]
    } else {
        set values [$grid getGridY]
    }
    return [lmap value $values {pin_um $value}]
}

proc pin_snap {tracks value} {
    set low 0
    set high [expr {[llength $tracks] - 1}]
    while {$high - $low > 1} {
        set mid [expr {($low + $high) / 2}]
        if {[lindex $tracks $mid] <= $value} {
            set low $mid
        } else {
            set high $mid
        }
    }
    if {abs([lindex $tracks $high] - $value) < abs($value - [lindex $tracks $low])} {
        return $high
    }
    return $low
}

set ::pin_placed {}
foreach group $groups {
    lassign $group edge patterns low high stand
    set members {}
    dict for {name old} $::pin_old {
        lassign $old layer x y
        set matched 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set matched 1
            }
        }
        if {!$matched} continue
        if {[pin_edge $layer $x $y] ne $edge} {
            utl::error FLW 116 "pin $name stood on the [pin_edge $layer $x $y] edge, outside its group's $edge edge"
        }
        lappend members [list $name $layer [expr {$edge in {north south} ? $x : $y}]]
    }
    set members [lsort -real -index 2 $members]
    set first [lindex $members 0 2]
    set last [lindex $members end 2]
    set span [expr {$last - $first}]
    set room [expr {$high - $low}]
    if {$stand eq "fill" || $span > $room} {
        set scale [expr {$room / $span}]
        set start $low
    } else {
        set scale 1.0
        set start [expr {$stand eq "high" ? $high - $span : ($low + $high - $span) / 2.0}]
    }

    # on the track grid, two tracks apart at least, pushed forward and then back into the window
    set layer [lindex $members 0 1]
    set tracks [pin_tracks $layer $edge]
    set floor [pin_snap $tracks $low]
    if {[lindex $tracks $floor] < $low} {
        incr floor
    }
    set indices {}
    set previous [expr {$floor - 2}]
    foreach member $members {
        set index [pin_snap $tracks [expr {$start + ([lindex $member 2] - $first) * $scale}]]
        set previous [expr {max($index, $previous + 2)}]
        lappend indices $previous
    }
    set limit [pin_snap $tracks $high]
    if {[lindex $tracks $limit] > $high} {
        incr limit -1
    }
    for {set k [expr {[llength $indices] - 1}]} {$k >= 0} {incr k -1} {
        set limit [expr {min([lindex $indices $k], $limit)}]
        lset indices $k $limit
        incr limit -2
    }
    foreach member $members index $indices {
        set name [lindex $member 0]
        set position [lindex $tracks $index]
        if {$position < $low || $position > $high} {
            utl::error FLW 117 "pin $name at [format %.2f $position] um leaves its window [format %.2f $low] to [format %.2f $high] um on the $edge edge"
        }
        switch $edge {
            south { set location [list $position $die_y0] }
            north { set location [list $position $die_y1] }
            west { set location [list $die_x0 $position] }
            east { set location [list $die_x1 $position] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        lappend ::pin_placed $name
    }
    utl::info FLW 118 "[llength $members] pins of [join $patterns {, }] on the $edge edge from [format %.2f [lindex $tracks [lindex $indices 0]]] to [format %.2f $position] um, window [format %.2f $low] to [format %.2f $high] um"
}

set missing {}
dict for {name old} $::pin_old {
    if {$name ni $::pin_placed} {
        lappend missing $name
    }
}
if {[llength $missing]} {
    utl::error FLW 119 "pins in no group: $missing"
}
utl::info FLW 114 "placed [llength $::pin_placed] pins in the order of release 1.0"
