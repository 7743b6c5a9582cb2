# port buffers at the pins
# Every data input drives one buffer and every data output is driven by one, moved next
# to its pin, so that the port's own net is a few microns long and a timing view of the
# block sees the buffer's pin rather than a long wire. The port nets are dont_touch, so
# that later repair buffers behind the port buffer and never on the port net. The clock
# ports are the roots of the trees, and each reset port gets its own buffer ahead of its
# synchronizer and bypass mux (reset_ports.tcl).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set left_out {clk aclk rst_n aresetn}

proc port_is_buffer {inst} {
    set cell [lindex [get_lib_cells */[[$inst getMaster] getName]] 0]
    return [expr {$cell ne "" && [get_property $cell is_buffer]}]
}

proc port_signal_iterms {net} {
    set iterms {}
    foreach iterm [$net getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} {
            lappend iterms $iterm
        }
    }
    return $iterms
}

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
        utl::error FLW 195 "no free site for [$inst getName]"
    }
    lassign $best cost x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    dict lappend ::port_taken $y [list $x [expr {$x + $width}]]
    return $cost
}

set moved 0
set inserted 0
set farthest 0
foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    if {$port in $left_out || [$bterm getSigType] in {POWER GROUND}} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        utl::error FLW 191 "port $port has no net"
    }
    set iterms [port_signal_iterms $net]

    # the port's buffer, inserted where the port has none of its own: a constant output, or
    # an input that the timing-driven placement gave an inverter tree
    if {[llength $iterms] == 1 && [port_is_buffer [[lindex $iterms 0] getInst]]} {
        set buffer [[lindex $iterms 0] getInst]
    } else {
        set name port_buffer_[incr inserted]
        set buffer [sta::sta_to_db_inst [insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_2 \
            -buffer_name $name -net_name ${name}_net]]
        set net [$bterm getNet]
        set iterms [port_signal_iterms $net]
        if {[llength $iterms] != 1 || [[lindex $iterms 0] getInst] ne $buffer} {
            utl::error FLW 192 "port $port has [llength $iterms] pins on its net after buffering"
        }
    }

    set pin [$bterm getBBox]
    set cost [port_place $buffer [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}]]
    set farthest [expr {max($farthest, $cost)}]
    $net setDoNotTouch 1
    incr moved
}
utl::info FLW 194 "$moved port buffers placed at their pins, $inserted of them inserted, the farthest [format %.1f [expr {double($farthest) / $dbu}]] um from its pin"
