# first read mux level in the ring's channels
# The placer pulls these gates towards their registers south of the ring, so that both
# banks' read bits leave the channel. Each gate that joins the bits of two facing banks is
# moved between their capture flops, with the buffers and inverters in front of it, and one
# wire a bit leaves the channel.
set ::mux_block [ord::get_db_block]

proc mux_is_chain {inst} {
    set cell [lindex [get_lib_cells */[[$inst getMaster] getName]] 0]
    return [expr {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
}

proc mux_is_register {inst} {
    set master [$inst getMaster]
    return [expr {[$master isBlock] || [$master findMTerm CLK] ne "NULL"}]
}

# the pins that a net reaches past buffers and inverters, and the cells passed
proc mux_reach {net} {
    set pins {}
    set cells {}
    set queue [list $net]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[mux_is_chain $inst]} {
                lappend cells $inst
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend queue [$out getNet]
                    }
                }
            } else {
                lappend pins $iterm
            }
        }
    }
    return [list $pins $cells]
}

proc mux_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# capture flops of the ring's banks and the gates that they reach
set gates [dict create]
foreach bank [$::mux_block getInsts] {
    if {![[$bank getMaster] isBlock] || ![string match "*u_ring*u_macro*" [$bank getName]]} continue
    foreach iterm [$bank getITerms] {
        if {![$iterm isOutputSignal] || [set net [$iterm getNet]] eq "NULL"} continue
        foreach load [$net getITerms] {
            set flop [$load getInst]
            if {$flop eq $bank || [[$flop getMaster] findMTerm SCD] eq "NULL" || [[$load getMTerm] getName] ne "D"} continue
            set q [$flop findITerm Q]
            if {$q eq "NULL" || [$q getNet] eq "NULL"} continue
            lassign [mux_reach [$q getNet]] pins cells
            foreach pin $pins {
                set gate [$pin getInst]
                if {[mux_is_register $gate]} continue
                dict lappend gates [$gate getName] [list $gate $flop $bank $cells]
            }
        }
    }
}

# a gate fed by both banks of a pair goes to the midpoint of its two capture flops
set moved 0
set passed 0
dict for {name sources} $gates {
    set banks {}
    foreach source $sources {
        lappend banks [[lindex $source 2] getName]
    }
    set banks [lsort -unique $banks]
    if {[llength $sources] != 2 || [llength $banks] != 2} continue
    lassign [mux_centre [lindex $sources 0 1]] x1 y1
    lassign [mux_centre [lindex $sources 1 1]] x2 y2
    set x [expr {($x1 + $x2) / 2}]
    set y [expr {($y1 + $y2) / 2}]
    set gate [lindex $sources 0 0]
    set cells [list $gate]
    foreach source $sources {
        lappend cells {*}[lindex $source 3]
    }
    foreach cell [lsort -unique $cells] {
        set master [$cell getMaster]
        $cell setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        $cell setPlacementStatus PLACED
    }
    incr moved
    incr passed [expr {[llength [lsort -unique $cells]] - 1}]
}
utl::info FLW 152 "moved $moved gates of the first read mux level and $passed buffers and inverters in front of them into the channels"
