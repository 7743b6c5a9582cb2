set ::scan_block [ord::get_db_block]
set ::scan_asynchronous_ports {rst_n aresetn}
set ::scan_band 40.0

proc scan_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return $bterm
        }
    }
    return NULL
}

# the input and output of a buffer or inverter, or nothing
proc scan_repeater {inst} {
    set cell [lindex [get_lib_cells */[[$inst getMaster] getName]] 0]
    if {$cell eq "" || !([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
        return {}
    }
    set pair {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            set pair [linsert $pair 0 $iterm]
        } elseif {[$iterm isOutputSignal]} {
            lappend pair $iterm
        }
    }
    return $pair
}

# the port that clocks a flop, through clock gates, buffers and inverters
proc scan_clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set driver [scan_driver $net]
        if {$driver eq "NULL"} break
        if {[string match "*dbBTerm*" $driver]} {
            return [$driver getName]
        }
        set inst [$driver getInst]
        if {[[$inst getMaster] findMTerm GCLK] ne "NULL"} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[llength [set pair [scan_repeater $inst]]]} {
            set net [[lindex $pair 0] getNet]
        } else {
            break
        }
    }
    utl::error FLW 131 "cannot trace the clock of [[$iterm getInst] getName] to a port"
}

# flops whose data or reset pin an asynchronous port reaches through buffers and inverters
proc scan_first_stages {} {
    set found {}
    foreach port $::scan_asynchronous_ports {
        set bterm [$::scan_block findBTerm $port]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} continue
        set nets [list [$bterm getNet]]
        while {[llength $nets]} {
            set nets [lassign $nets net]
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[[$inst getMaster] findMTerm SCD] ne "NULL" && [[$iterm getMTerm] getName] in {D RESET_B}} {
                    dict set found [$inst getName] 1
                } elseif {[llength [set pair [scan_repeater $inst]]] && [[lindex $pair 1] getNet] ne "NULL"} {
                    lappend nets [[lindex $pair 1] getNet]
                }
            }
        }
    }
    return $found
}

# upward through the left half of a slice, back down through the right half
proc scan_order {flops} {
    set dbu [$::scan_block getDbUnitsPerMicron]
    set placed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        lappend placed [list $inst [expr {$x / double($dbu)}] [expr {int($y / double($dbu) / $::scan_band)}]]
    }
    set placed [lsort -real -index 1 $placed]
    set half [expr {[llength $placed] / 2}]
    set order {}
    foreach part [list [lrange $placed 0 [expr {$half - 1}]] [lrange $placed $half end]] way {up down} {
        set rows {}
        foreach item $part {
            dict lappend rows [lindex $item 2] $item
        }
        set bands [lsort -integer [dict keys $rows]]
        if {$way eq "down"} {
            set bands [lreverse $bands]
        }
        set turn 0
        foreach band $bands {
            set row [lsort -real -index 1 [dict get $rows $band]]
            if {$turn} {
                set row [lreverse $row]
            }
            set turn [expr {!$turn}]
            foreach item $row {
                lappend order [lindex $item 0]
            }
        }
    }
    return $order
}

# a net left with no load loses its tie cell
proc scan_drop_tie {net} {
    if {[llength [$net getBTerms]]} return
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
    }
    foreach iterm [$net getITerms] {
        set tie [$iterm getInst]
        set other 0
        foreach pin [$tie getITerms] {
            if {[$pin getNet] ne "NULL" && [$pin getNet] ne $net && [$pin getSigType] ni {POWER GROUND}} {
                set other 1
            }
        }
        if {!$other} {
            odb::dbInst_destroy $tie
        }
    }
    odb::dbNet_destroy $net
}

# buffers and inverters left with no load after a scan input moved, back to the driver
# A port's own buffer stays, since the next chain may start from it.
proc scan_drop_repeaters {net} {
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} return
        }
        set driver [scan_driver $net]
        if {$driver eq "NULL" || [string match "*dbBTerm*" $driver]} return
        set inst [$driver getInst]
        set pair [scan_repeater $inst]
        if {![llength $pair]} return
        set input [[lindex $pair 0] getNet]
        if {$input ne "NULL" && [llength [$input getBTerms]]} return
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr ::scan_dropped
        set net $input
    }
}

# the buffer that the port buffering put between a scan port and its chain, or nothing
proc scan_port_buffer {net} {
    if {$net eq "NULL"} {
        return {}
    }
    set inputs {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend inputs $iterm
        }
    }
    if {[llength $inputs] == 1 && [llength [set pair [scan_repeater [[lindex $inputs 0] getInst]]]]} {
        return $pair
    }
    set driver [scan_driver $net]
    if {$driver ne "NULL" && ![string match "*dbBTerm*" $driver]} {
        return [scan_repeater [$driver getInst]]
    }
    return {}
}

# scan flops by clock port
set domains {}
foreach inst [$::scan_block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm SCD] eq "NULL" || [$master findMTerm SCE] eq "NULL"} continue
    dict lappend domains [scan_clock_port [$inst findITerm CLK]] $inst
}
set chain_count 0
foreach bterm [$::scan_block getBTerms] {
    if {[string match {scan_in\[*\]} [$bterm getName]]} {
        incr chain_count
    }
}
set total [tcl::mathop::+ {*}[lmap {port flops} $domains {llength $flops}]]
if {$chain_count < [dict size $domains]} {
    utl::error FLW 132 "$chain_count scan inputs for [dict size $domains] clocks"
}

# chains for each clock, in proportion to its flops
# Chains keep to one clock, so that no lockup latch is needed between clk and aclk.
set shares {}
foreach {port flops} $domains {
    dict set shares $port [expr {max(1, int(round($chain_count * [llength $flops] / double($total))))}]
}
set largest [lindex [lsort -stride 2 -index 1 -integer -decreasing $shares] 0]
dict incr shares $largest [expr {$chain_count - [tcl::mathop::+ {*}[dict values $shares]]}]

set first_stages [scan_first_stages]
set chains {}
foreach {port flops} $domains {
    set order [scan_order $flops]
    set count [dict get $shares $port]
    for {set k 0} {$k < $count} {incr k} {
        set from [expr {$k * [llength $order] / $count}]
        set to [expr {($k + 1) * [llength $order] / $count - 1}]
        set chain [lrange $order $from $to]
        # A synchronizer's first stage may feed only its second stage, so no chain ends
        # on one: the scan_out port would be a second reader outside the scan mux.
        while {[dict exists $first_stages [[lindex $chain end] getName]]} {
            set chain [linsert [lrange $chain 0 end-1] 0 [lindex $chain end]]
        }
        lappend chains [list $port $chain]
    }
}

# wiring: scan_in, Q to the next SCD, the last Q to scan_out
set ::scan_dropped 0
set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
set index 0
foreach item $chains {
    lassign $item port chain
    set input [$::scan_block findBTerm "scan_in\[$index\]"]
    set output [$::scan_block findBTerm "scan_out\[$index\]"]
    if {$input eq "NULL" || $output eq "NULL"} {
        utl::error FLW 133 "scan_in\[$index\] or scan_out\[$index\] is missing"
    }
    # Stitched again after the port buffering, a chain runs from the scan_in buffer's
    # output and ends at the scan_out buffer's input, so that no port meets a flop.
    set net [$input getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::scan_block "scan_in\[$index\]"]
        $input connect $net
    } elseif {[llength [set pair [scan_port_buffer $net]]]} {
        set net [[lindex $pair 1] getNet]
    }
    foreach inst $chain {
        set scd [$inst findITerm SCD]
        set old [$scd getNet]
        $scd disconnect
        $scd connect $net
        if {$old ne "NULL" && $old ne $net} {
            scan_drop_repeaters $old
        }
        set net [[$inst findITerm Q] getNet]
    }

    set old [$output getNet]
    if {[llength [set pair [scan_port_buffer $old]]]} {
        set buffer_input [lindex $pair 0]
        set previous [$buffer_input getNet]
        $buffer_input disconnect
        $buffer_input connect $net
        if {$previous ne "NULL" && $previous ne $net} {
            scan_drop_repeaters $previous
        }
    } else {
        $output disconnect
        $output connect $net
        if {$old ne "NULL"} {
            scan_drop_tie $old
        }
    }
    puts $report "chain $index clock $port length [llength $chain] first [[lindex $chain 0] getName] last [[lindex $chain end] getName]"
    utl::info FLW 134 "scan chain $index: [llength $chain] flops on $port"
    incr index
}
close $report
utl::info FLW 135 "removed $::scan_dropped buffers and inverters left without a load"
