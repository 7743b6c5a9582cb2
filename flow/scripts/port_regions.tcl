# replay ports at their pins
# Each replay port's registers, and the logic that serves them alone, go into a region at
# the port's edge, next to the ring. The ready pin has 2.0 ns inside the block to reach the
# load enable of 49 flops, so the whole port stands at the pins and the long wire stays on
# the full-cycle path from the central buffer. The regions exist before the first
# placement, so that the pins and the scan order follow them.
set ::port_block [ord::get_db_block]
set ::port_dbu [$::port_block getDbUnitsPerMicron]
set ::port_density 0.5
set ::port_clearance 10.0

proc port_is_register {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        return 1
    }
    foreach pin {CLK GATE GATE_N} {
        if {[$master findMTerm $pin] ne "NULL"} {
            return 1
        }
    }
    return 0
}

proc port_signal_pins {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} {
            lappend pins $iterm
        }
    }
    return $pins
}

# a gate whose outputs reach only members, and no port
proc port_serves_only {inst members} {
    foreach iterm [port_signal_pins $inst] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[llength [$net getBTerms]]} {
            return 0
        }
        foreach load [$net getITerms] {
            if {$load ne $iterm && [$load getSigType] ni {POWER GROUND} && ![dict exists $members [[$load getInst] getName]]} {
                return 0
            }
        }
    }
    return 1
}

# the registers that match, and the gates in front of them that serve no other cell
proc port_members {pattern} {
    set members [dict create]
    foreach inst [$::port_block getInsts] {
        if {[port_is_register $inst] && ![[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            dict set members [$inst getName] $inst
        }
    }
    if {![dict size $members]} {
        utl::error FLW 161 "no register matches $pattern"
    }
    set added 1
    while {$added} {
        set added 0
        foreach inst [dict values $members] {
            foreach iterm [port_signal_pins $inst] {
                if {![$iterm isInputSignal] || [set net [$iterm getNet]] eq "NULL"} continue
                foreach driver [$net getITerms] {
                    if {![$driver isOutputSignal]} continue
                    set gate [$driver getInst]
                    if {[dict exists $members [$gate getName]] || [port_is_register $gate]} continue
                    if {[port_serves_only $gate $members]} {
                        dict set members [$gate getName] $gate
                        set added 1
                    }
                }
            }
        }
    }
    return [dict values $members]
}

proc port_macro_box {pattern} {
    set box {}
    foreach inst [$::port_block getInsts] {
        if {![[$inst getMaster] isBlock] || ![string match $pattern [$inst getName]]} continue
        set bbox [$inst getBBox]
        set edges [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
        if {![llength $box]} {
            set box $edges
        } else {
            set box [list [expr {min([lindex $box 0], [lindex $edges 0])}] [expr {min([lindex $box 1], [lindex $edges 1])}] \
                         [expr {max([lindex $box 2], [lindex $edges 2])}] [expr {max([lindex $box 3], [lindex $edges 3])}]]
        }
    }
    if {![llength $box]} {
        utl::error FLW 162 "no macro matches $pattern"
    }
    return $box
}

# a square at the given corner point, large enough for the members at the density
proc port_region {name pattern corner_x corner_y toward_x toward_y} {
    set members [port_members $pattern]
    set area 0.0
    foreach inst $members {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    set site [[lindex [$::port_block getRows] 0] getSite]
    set row [$site getHeight]
    set side [expr {int(ceil(sqrt($area / $::port_density) / $row)) * $row}]
    set x0 [expr {$toward_x < 0 ? $corner_x - $side : $corner_x}]
    set y0 [expr {$toward_y < 0 ? $corner_y - $side : $corner_y}]

    set x1 [expr {$x0 + $side}]
    set y1 [expr {$y0 + $side}]
    set core [$::port_block getCoreArea]
    if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
        utl::error FLW 164 "region $name leaves the core"
    }
    foreach inst [$::port_block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {$x0 < [$box xMax] && [$box xMin] < $x1 && $y0 < [$box yMax] && [$box yMin] < $y1} {
            utl::error FLW 165 "region $name overlaps [$inst getName]"
        }
    }

    set region [odb::dbRegion_create $::port_block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set group [odb::dbGroup_create $region $name]
    foreach inst $members {
        $group addInst $inst
    }
    utl::info FLW 163 [format "%s: %d cells of %.0f um2 in a square of %.1f um at (%.1f, %.1f)" $name [llength $members] \
        [expr {$area / $::port_dbu / $::port_dbu}] [expr {$side / double($::port_dbu)}] \
        [expr {$x0 / double($::port_dbu)}] [expr {$y0 / double($::port_dbu)}]]
}

set core [$::port_block getCoreArea]
set ring [port_macro_box "*u_ring*u_macro*"]
set clearance [expr {int($::port_clearance * $::port_dbu)}]

# wi-fi port, east edge just below the ring
port_region wifi_port "u_ring.u_wifi_port.*" [$core xMax] [expr {[lindex $ring 1] - $clearance}] -1 -1

# ble port, north edge just west of the ring
port_region ble_port "u_ring.u_ble_port.*" [expr {[lindex $ring 0] - $clearance}] [$core yMax] -1 -1
