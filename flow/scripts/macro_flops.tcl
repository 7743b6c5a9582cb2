# flops at the memory pins
# A read leaves the memories 5.3 ns after the clock at the slow corner, so each flop that
# captures a memory output, or drives a memory input alone, is moved in front of its pin
# in the channel before legalization. The global placer left many of them hundreds of
# microns along the channel, behind buffers that are removed here.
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

# the flop behind a chain of buffers, and the buffers, or nothing
proc pin_flop_trace {iterm} {
    set buffers {}
    for {set depth 0} {$depth < 8} {incr depth} {
        set other [pin_flop_other $iterm]
        if {$other eq "NULL"} {
            return {}
        }
        set inst [$other getInst]
        set master [$inst getMaster]
        if {[$master findMTerm SCD] ne "NULL" && [[$other getMTerm] getName] in {D Q}} {
            return [list $inst $buffers]
        }
        set cell [lindex [get_lib_cells */[$master getName]] 0]
        if {$cell eq "" || ![get_property $cell is_buffer]} {
            return {}
        }
        lappend buffers [$inst getName]
        foreach pin [$inst getITerms] {
            if {$pin ne $other && [$pin getSigType] ni {POWER GROUND}} {
                set iterm $pin
            }
        }
    }
    return {}
}

set moves {}
set buffers {}
foreach inst [$::pin_flop_block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set halo [$inst getHalo]
    set row [[[lindex [$::pin_flop_block getRows] 0] getSite] getHeight]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set found [pin_flop_trace $iterm]
        if {![llength $found]} continue
        lassign $found flop chain
        set pin [$iterm getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2 - [[$flop getMaster] getWidth] / 2}]
        if {[$inst getOrient] eq "R0"} {
            set y [expr {[$box yMin] - ($halo eq "NULL" ? 0 : [$halo yMin]) - $row}]
        } else {
            set y [expr {[$box yMax] + ($halo eq "NULL" ? 0 : [$halo yMax])}]
        }
        lappend moves [list $flop $x $y]
        lappend buffers {*}$chain
    }
}

# remove_buffers with no names would strip every buffer in the design
if {[llength $buffers]} {
    remove_buffers {*}$buffers
}
foreach move $moves {
    lassign $move flop x y
    $flop setLocation $x $y
    $flop setPlacementStatus PLACED
}
utl::info FLW 151 "moved [llength $moves] flops to the memory pins, removed [llength $buffers] buffers"
