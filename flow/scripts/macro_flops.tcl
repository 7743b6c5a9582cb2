# flops at the memory pins
# A read leaves the memories 5.3 ns after the clock at the slow corner, so each flop that
# captures a memory output, or drives a memory input alone, is moved in front of its pin
# in the channel before legalization. The global placer left many of them hundreds of
# microns along the channel, behind buffers and inverter pairs that its timing-driven
# repair had put in; those are taken out here and the flop joins the pin's net again.
set ::pin_flop_block [ord::get_db_block]

# the other signal pin of a net that joins exactly two
proc pin_flop_other {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
        return NULL
    }
    set others {}
    foreach other [$net getITerms] {
        if {$other ne $iterm && [$other getSigType] ni {POWER GROUND}} {
            lappend others $other
        }
    }
    return [expr {[llength $others] == 1 ? [lindex $others 0] : "NULL"}]
}

# the flop behind a chain of buffers and inverter pairs, the chain's cells, and the
# chain's nets other than the one at the memory pin, or nothing
proc pin_flop_trace {iterm} {
    set cells {}
    set nets {}
    set inverted 0
    for {set depth 0} {$depth < 8} {incr depth} {
        set other [pin_flop_other $iterm]
        if {$other eq "NULL"} {
            return {}
        }
        if {$depth > 0} {
            lappend nets [$iterm getNet]
        }
        set inst [$other getInst]
        set master [$inst getMaster]
        if {[$master findMTerm SCD] ne "NULL" && [[$other getMTerm] getName] in {D Q}} {
            if {$inverted} {
                return {}
            }
            return [list $inst $other $cells $nets]
        }
        set cell [lindex [get_lib_cells */[$master getName]] 0]
        if {$cell eq ""} {
            return {}
        }
        if {[get_property $cell is_inverter]} {
            set inverted [expr {!$inverted}]
        } elseif {![get_property $cell is_buffer]} {
            return {}
        }
        lappend cells $inst
        foreach pin [$inst getITerms] {
            if {$pin ne $other && [$pin getSigType] ni {POWER GROUND}} {
                set iterm $pin
            }
        }
    }
    return {}
}

set moves {}
set removed 0
# the memories are listed first, since cells of the chains are destroyed on the way
set memories {}
foreach inst [$::pin_flop_block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend memories $inst
    }
}
foreach inst $memories {
    set box [$inst getBBox]
    set halo [$inst getHalo]
    set row [[[lindex [$::pin_flop_block getRows] 0] getSite] getHeight]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set found [pin_flop_trace $iterm]
        if {![llength $found]} continue
        lassign $found flop flop_pin cells nets
        # the flop's pin joins the memory pin's net, and the chain goes
        if {[llength $cells]} {
            $flop_pin disconnect
            foreach cell $cells {
                odb::dbInst_destroy $cell
            }
            foreach net $nets {
                odb::dbNet_destroy $net
            }
            $flop_pin connect [$iterm getNet]
            incr removed [llength $cells]
        }
        set pin [$iterm getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2 - [[$flop getMaster] getWidth] / 2}]
        if {[$inst getOrient] eq "R0"} {
            set y [expr {[$box yMin] - ($halo eq "NULL" ? 0 : [$halo yMin]) - $row}]
        } else {
            set y [expr {[$box yMax] + ($halo eq "NULL" ? 0 : [$halo yMax])}]
        }
        lappend moves [list $flop $x $y]
    }
}

foreach move $moves {
    lassign $move flop x y
    $flop setLocation $x $y
    $flop setPlacementStatus PLACED
}
utl::info FLW 151 "moved [llength $moves] flops to the memory pins, removed $removed buffers and inverters"
