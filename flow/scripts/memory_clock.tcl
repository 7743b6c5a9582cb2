# memory clock branch
# The memory clock pins that pre_cts.tcl took off are joined again here, on a branch from
# the clock port of their own. Memories that shared a net get one tree, built on that net
# alone, and buffers at its head then bring their mean arrival to 1.1 ns before the mean
# register arrival at the slow corner. A clock gate that serves only memories moves to the
# head of their branch. Memories behind a gate shared with registers get a copy of it
# there instead, since the shared gate sits deep in the register tree.
set ::memory_clock_lead 1.1
set ::memory_clock_tolerance 0.06
set ::memory_clock_block [ord::get_db_block]

# mean arrival of a clock edge at pins, midway between early and late
proc memory_clock_arrival {pins corner} {
    set total 0.0
    foreach pin $pins {
        with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
        if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
            utl::error FLW 163 "no clock arrival at $pin"
        }
        set total [expr {$total + ($early + $late) / 2}]
    }
    return [expr {$total / [llength $pins]}]
}

proc memory_clock_center {iterms} {
    set x 0
    set y 0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found pin_x pin_y
        set x [expr {$x + $pin_x}]
        set y [expr {$y + $pin_y}]
    }
    return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

proc memory_clock_microns {point} {
    set dbu [$::memory_clock_block getDbUnitsPerMicron]
    lmap value $point { expr {double($value) / $dbu} }
}

# memories by the net that they shared
set groups [dict create]
foreach cut $::memory_clock_cut {
    lassign $cut inst_name pin_name net_name
    dict lappend groups $net_name [[$::memory_clock_block findInst $inst_name] findITerm $pin_name]
}

set port [lindex [get_property [get_clocks clk] sources] 0]
# the net behind the clock root buffer at the pin
set root [$::memory_clock_block findNet [get_full_name [get_nets -of_objects \
    [get_pins -of_objects [get_cells clk_root*] -filter "direction == output"]]]]
if {$root eq "NULL"} {
    utl::error FLW 169 "no net behind the clk root buffer"
}
set port_box [[$::memory_clock_block findBTerm [get_full_name $port]] getBBox]
set port_xy [memory_clock_microns [list [expr {([$port_box xMin] + [$port_box xMax]) / 2}] \
    [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]]

# one branch for each group, with a head buffer beside the port
set heads {}
set branch_nets {}
set fixed {}
set index 0
dict for {net_name iterms} $groups {
    set net [$::memory_clock_block findNet $net_name]
    if {[llength [$net getBTerms]]} {
        set sinks $iterms
    } else {
        set gate NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set gate [$iterm getInst]
            }
        }
        if {$gate eq "NULL"} {
            utl::error FLW 164 "memory clock net $net_name has neither a port nor a gate"
        }
        lassign [memory_clock_center $iterms] x y
        set others [llength [lsearch -all -inline -not [lmap iterm [$net getITerms] { $iterm isOutputSignal }] 1]]
        set sinks {}
        if {$others == 0} {
            # a gate of the memories alone moves to the head of their branch
            set copy $gate
            set output $net
            foreach iterm [$gate getITerms] {
                if {[$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
                if {![$iterm isOutputSignal] && [sta::is_clock [sta::find_pin "[$gate getName]/[[$iterm getMTerm] getName]"]]} {
                    $iterm disconnect
                    lappend sinks $iterm
                }
            }
        } else {
            set copy [odb::dbInst_create $::memory_clock_block [$gate getMaster] "[$gate getName]_memories"]
            set output [odb::dbNet_create $::memory_clock_block "memory_clock_$index"]
            foreach iterm [$gate getITerms] {
                set gate_net [$iterm getNet]
                if {$gate_net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
                set copy_iterm [$copy findITerm [[$iterm getMTerm] getName]]
                if {[$iterm isOutputSignal]} {
                    $copy_iterm connect $output
                } elseif {[sta::is_clock [sta::find_pin "[$gate getName]/[[$iterm getMTerm] getName]"]]} {
                    lappend sinks $copy_iterm
                } else {
                    $copy_iterm connect $gate_net
                }
            }
        }
        foreach iterm $iterms {
            $iterm connect $output
        }
        # the copy stands west of its memories, where the rows are
        set left [tcl::mathfunc::min {*}[lmap iterm $iterms { [[$iterm getInst] getBBox] xMin }]]
        $copy setLocation [expr {$left - 50 * [$::memory_clock_block getDbUnitsPerMicron]}] [expr {round($y)}]
        $copy setPlacementStatus PLACED
        lappend branch_nets [$output getName]
        lappend fixed [$copy getName]
    }
    foreach iterm $sinks {
        $iterm connect $root
    }
    set head [insert_buffer -buffer_cell sg13g2_buf_16 -location $port_xy \
        -load_pins [lmap iterm $sinks { get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }] \
        -buffer_name memory_clock_head -net_name memory_clock_branch]
    lappend heads [list [get_full_name $head] $iterms]
    lappend branch_nets [get_full_name [get_nets -of_objects [get_pins -of_objects $head -filter "direction == output"]]]
    lappend fixed [get_full_name $head]
    incr index
}

# trees on the branches alone
clock_tree_synthesis -clk_nets $branch_nets -sink_clustering_size 8 -buf_list $::env(CTS_BUF_LIST)
estimate_parasitics -placement

# delay at each head
set target [expr {[mean_clock_arrival clk slow] - $::memory_clock_lead}]
foreach head $heads {
    lassign $head head_name iterms
    set pins [lmap iterm $iterms { get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }]
    set input [get_pins -of_objects [get_cells $head_name] -filter "direction == input"]
    for {set step 0} {$step < 40} {incr step} {
        set lag [expr {$target - [memory_clock_arrival $pins slow]}]
        if {$lag < $::memory_clock_tolerance} break
        set cell [expr {$lag > 0.3 ? "sg13g2_buf_2" : "sg13g2_buf_4"}]
        set delay [insert_buffer -buffer_cell $cell -location $port_xy -load_pins $input \
            -buffer_name memory_clock_delay -net_name memory_clock_delay]
        lappend fixed [get_full_name $delay]
        estimate_parasitics -placement
    }
    set slow [memory_clock_arrival $pins slow]
    set fast [memory_clock_arrival $pins fast]
    utl::info FLW 165 [format "%d memories behind %s, mean arrival %.3f ns slow, %.3f ns fast, %.3f and %.3f ns before the registers" \
        [llength $pins] $head_name $slow $fast [expr {[mean_clock_arrival clk slow] - $slow}] [expr {[mean_clock_arrival clk fast] - $fast}]]
    if {$slow > $target + $::memory_clock_tolerance} {
        utl::warn FLW 166 "memories behind $head_name are clocked [format %.3f [expr {$slow - $target}]] ns later than planned"
    }
}
set_dont_touch [get_cells $fixed]

# supplies of the cells added here
global_connect
