set ::spare_block [ord::get_db_block]
set ::spare_dbu [$::spare_block getDbUnitsPerMicron]
set ::spare_reach 330.0
set spare_grid 270.0
set spare_search 200.0
set ::spare_grid_width 40.0
set spare_channel_width 24.0
set ::spare_tie_fanout 8

# cells of one cluster, from the mix of the logic most likely to change
set spare_kinds {
    sg13g2_sdfrbpq_1 3
    sg13g2_nand2_1 4
    sg13g2_nor2_1 4
    sg13g2_inv_2 4
    sg13g2_o21ai_1 3
    sg13g2_a21oi_1 3
    sg13g2_a22oi_1 3
    sg13g2_xnor2_1 3
    sg13g2_mux2_1 3
    sg13g2_and2_1 2
    sg13g2_xor2_1 2
    sg13g2_or2_1 1
    sg13g2_nand2b_1 1
    sg13g2_nor2b_1 1
    sg13g2_a21o_1 1
    sg13g2_nand3_1 1
    sg13g2_nor3_1 1
    sg13g2_buf_2 1
    sg13g2_buf_4 1
}

proc spare_um {value} {
    return [expr {double($value) / $::spare_dbu}]
}

# row intervals by row index
set core [$::spare_block getCoreArea]
set ::spare_core [list [spare_um [$core xMin]] [spare_um [$core yMin]] [spare_um [$core xMax]] [spare_um [$core yMax]]]
set ::spare_rows {}
set ::spare_row_height 0.0
foreach row [$::spare_block getRows] {
    set box [$row getBBox]
    set ::spare_row_height [spare_um [$box dy]]
    set index [expr {int(round(([spare_um [$box yMin]] - [lindex $::spare_core 1]) / $::spare_row_height))}]
    dict lappend ::spare_rows $index [list [spare_um [$box xMin]] [spare_um [$box xMax]] $row]
}

# boxes where no cluster may stand: macros with their keep-out, hard blockages
set ::spare_macros {}
set ::spare_keepouts {}
foreach inst [$::spare_block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set macro [list [spare_um [$box xMin]] [spare_um [$box yMin]] [spare_um [$box xMax]] [spare_um [$box yMax]]]
    lappend ::spare_macros $macro
    lassign $macro x0 y0 x1 y1
    lappend ::spare_keepouts [list [expr {$x0 - 10.0}] [expr {$y0 - 10.0}] [expr {$x1 + 10.0}] [expr {$y1 + 10.0}]]
}
foreach blockage [$::spare_block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend ::spare_keepouts [list [spare_um [$box xMin]] [spare_um [$box yMin]] [spare_um [$box xMax]] [spare_um [$box yMax]]]
}

proc spare_on_row {x y} {
    set index [expr {int(floor(($y - [lindex $::spare_core 1]) / $::spare_row_height))}]
    if {![dict exists $::spare_rows $index]} {
        return 0
    }
    foreach interval [dict get $::spare_rows $index] {
        lassign $interval x0 x1
        if {$x >= $x0 && $x <= $x1} {
            return 1
        }
    }
    return 0
}

# memory blocks
# Macros closer than 130 um form one block, whose box reaches to the core's edge where it
# stands within 30 um of it. The SRAM channels and the east passage lie inside, and their
# tracks are the tightest of the die, so no cluster stands in a block.
set groups [lmap macro $::spare_macros {list $macro}]
set merged 1
while {$merged} {
    set merged 0
    for {set i 0} {$i < [llength $groups] && !$merged} {incr i} {
        for {set j [expr {$i + 1}]} {$j < [llength $groups] && !$merged} {incr j} {
            foreach a [lindex $groups $i] {
                foreach b [lindex $groups $j] {
                    lassign $a ax0 ay0 ax1 ay1
                    lassign $b bx0 by0 bx1 by1
                    if {max($bx0 - $ax1, $ax0 - $bx1, $by0 - $ay1, $ay0 - $by1) <= 130.0} {
                        set merged 1
                    }
                }
            }
            if {$merged} {
                lset groups $i [concat [lindex $groups $i] [lindex $groups $j]]
                set groups [lreplace $groups $j $j]
            }
        }
    }
}
lassign $::spare_core core_x0 core_y0 core_x1 core_y1
set ::spare_blocks {}
foreach group $groups {
    set x0 [tcl::mathfunc::min {*}[lmap box $group {lindex $box 0}]]
    set y0 [tcl::mathfunc::min {*}[lmap box $group {lindex $box 1}]]
    set x1 [tcl::mathfunc::max {*}[lmap box $group {lindex $box 2}]]
    set y1 [tcl::mathfunc::max {*}[lmap box $group {lindex $box 3}]]
    lappend ::spare_blocks [list [expr {$x0 - $core_x0 <= 30.0 ? $core_x0 : $x0}] [expr {$y0 - $core_y0 <= 30.0 ? $core_y0 : $y0}] \
        [expr {$core_x1 - $x1 <= 30.0 ? $core_x1 : $x1}] [expr {$core_y1 - $y1 <= 30.0 ? $core_y1 : $y1}]]
}
# The blocks' mouths carry the channels' wires past the grid's via stacks, and a cluster
# 35 um west of the ring sat among 22 tracks of overflow there, so grid clusters keep 60 um
# from every block.
set ::spare_channel_keepouts $::spare_keepouts
foreach block $::spare_blocks {
    lassign $block x0 y0 x1 y1
    lappend ::spare_keepouts [list [expr {$x0 - 60.0}] [expr {$y0 - 60.0}] [expr {$x1 + 60.0}] [expr {$y1 + 60.0}]]
}

# a square of the given width around the point, on rows and clear of every keep-out
proc spare_free {x y width keepouts} {
    set half [expr {$width / 2.0}]
    foreach box $keepouts {
        lassign $box x0 y0 x1 y1
        if {$x + $half > $x0 && $x - $half < $x1 && $y + $half > $y0 && $y - $half < $y1} {
            return 0
        }
    }
    foreach dx [list -$half 0.0 $half] {
        foreach dy [list -$half 0.0 $half] {
            set px [expr {$x + $dx}]
            set py [expr {$y + $dy}]
            if {![spare_on_row $px $py]} {
                return 0
            }
        }
    }
    return 1
}

# the nearest free point within the search distance, by Manhattan distance, or nothing
proc spare_nearest {x y search} {
    set step 5.0
    set count [expr {int($search / $step)}]
    for {set d 0} {$d <= $count} {incr d} {
        for {set i -$d} {$i <= $d} {incr i} {
            set rest [expr {$d - abs($i)}]
            foreach j [lsort -unique -integer [list [expr {-$rest}] $rest]] {
                set px [expr {$x + $i * $step}]
                set py [expr {$y + $j * $step}]
                if {[spare_free $px $py $::spare_grid_width $::spare_keepouts]} {
                    return [list $px $py]
                }
            }
        }
    }
    return {}
}

# register clock domains, traced through clock gates and buffers to the port
proc spare_clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver NULL
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set input NULL
        foreach pin {CLK A} {
            set input [$inst findITerm $pin]
            if {$input ne "NULL"} break
        }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return ""
}

set spare_registers {}
foreach inst [$::spare_block getInsts] {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [[$inst getMaster] findMTerm GCLK] ne "NULL"} continue
    set port [spare_clock_port $clock]
    if {$port eq ""} continue
    lassign [$inst getLocation] x y
    lappend spare_registers [list [spare_um $x] [spare_um $y] $port]
}

# grid clusters
lassign $::spare_core core_x0 core_y0 core_x1 core_y1
# the fewest grid points whose cells leave no point farther than the grid distance
set width [expr {$core_x1 - $core_x0}]
set height [expr {$core_y1 - $core_y0}]
set best {}
for {set columns 1} {$columns <= 40} {incr columns} {
    for {set lines 1} {$lines <= 40} {incr lines} {
        if {($width / $columns + $height / $lines) / 2.0 > $spare_grid} continue
        if {![llength $best] || $columns * $lines < [lindex $best 0] * [lindex $best 1]} {
            set best [list $columns $lines]
        }
    }
}
lassign $best columns lines
set pitch_x [expr {($core_x1 - $core_x0) / $columns}]
set pitch_y [expr {($core_y1 - $core_y0) / $lines}]
set clusters {}
for {set i 0} {$i < $columns} {incr i} {
    for {set j 0} {$j < $lines} {incr j} {
        set x [expr {$core_x0 + ($i + 0.5) * $pitch_x}]
        set y [expr {$core_y0 + ($j + 0.5) * $pitch_y}]
        set point [spare_nearest $x $y $spare_search]
        if {![llength $point]} {
            utl::info FLW 231 "no grid cluster near grid point x${i}y${j} ([format %.1f $x], [format %.1f $y])"
            continue
        }
        lappend clusters [list "x${i}y${j}" {*}$point $::spare_grid_width full]
    }
}

# channel clusters
# The rows inside the memory blocks (the SRAM channels, the rows beside the shorter lines
# and the strip in the east passage) are sampled, and a small cluster with one cell of each
# kind goes where it brings the most uncovered points within reach, until none is left.
# A point counts as covered when its distance to a cluster's centre plus the cluster's width
# (its centre to a corner) is within the reach. Candidates stand on the middle line of each
# free stretch of rows, as far from the macros' pins as the channel allows.
proc spare_in_block {x y} {
    foreach block $::spare_blocks {
        lassign $block x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return 1
        }
    }
    return 0
}

set block_points {}
dict for {index intervals} $::spare_rows {
    if {$index % 2} continue
    set y [expr {[lindex $::spare_core 1] + ($index + 0.5) * $::spare_row_height}]
    foreach interval $intervals {
        lassign $interval x0 x1
        for {set x $x0} {$x <= $x1 + 1e-6} {set x [expr {$x + 20.0}]} {
            if {[spare_in_block $x $y]} {
                lappend block_points [list $x $y]
            }
        }
        if {[spare_in_block $x1 $y]} {
            lappend block_points [list $x1 $y]
        }
    }
}

# A patch net can't cross a macro upright, and a channel's wires leave it only along it,
# so a point is within reach of a cluster only where one of the two L-shaped paths between
# them passes no macro and its length, with the cluster's width, is within the reach.
proc spare_segment_clear {x0 y0 x1 y1} {
    set low_x [expr {min($x0, $x1)}]
    set high_x [expr {max($x0, $x1)}]
    set low_y [expr {min($y0, $y1)}]
    set high_y [expr {max($y0, $y1)}]
    foreach macro $::spare_macros {
        lassign $macro mx0 my0 mx1 my1
        if {$high_x > $mx0 && $low_x < $mx1 && $high_y > $my0 && $low_y < $my1} {
            return 0
        }
    }
    return 1
}

proc spare_reaches {px py cx cy width} {
    if {abs($px - $cx) + abs($py - $cy) + $width > $::spare_reach} {
        return 0
    }
    if {[spare_segment_clear $px $py $cx $py] && [spare_segment_clear $cx $py $cx $cy]} {
        return 1
    }
    return [expr {[spare_segment_clear $px $py $px $cy] && [spare_segment_clear $px $cy $cx $cy]}]
}

proc spare_uncovered {points clusters} {
    set left {}
    foreach point $points {
        lassign $point px py
        set covered 0
        foreach cluster $clusters {
            lassign $cluster name cx cy width
            if {[spare_reaches $px $py $cx $cy $width]} {
                set covered 1
                break
            }
        }
        if {!$covered} {
            lappend left $point
        }
    }
    return $left
}

set candidates {}
foreach block $::spare_blocks {
    lassign $block x0 y0 x1 y1
    for {set x [expr {ceil($x0 / 10.0) * 10.0}]} {$x <= $x1} {set x [expr {$x + 10.0}]} {
        set start ""
        for {set y $y0} {$y <= $y1 + 2.0} {set y [expr {$y + 2.0}]} {
            set free [expr {$y <= $y1 && [spare_free $x $y $spare_channel_width $::spare_channel_keepouts]}]
            if {$free && $start eq ""} {
                set start $y
            } elseif {!$free && $start ne ""} {
                set middle [expr {($start + $y - 2.0) / 2.0}]
                if {[spare_free $x $middle $spare_channel_width $::spare_channel_keepouts]} {
                    lappend candidates [list $x $middle]
                }
                set start ""
            }
        }
    }
}

set uncovered [lsort -real -index 0 [lsort -real -index 1 [spare_uncovered $block_points $clusters]]]
utl::info FLW 236 "[llength $block_points] points of the rows in the memory blocks, [llength $uncovered] beyond the reach of the grid clusters, [llength $candidates] places for channel clusters"
set channel 0
while {[llength $uncovered] && $channel < 40} {
    # The westmost points left, within a channel's height of the westmost one, must all be
    # covered, and of the places that do so the eastmost is taken, as in covering a line
    # with intervals from one end.
    lassign [lindex $uncovered 0] first_x first_y
    set front {}
    foreach point $uncovered {
        lassign $point px py
        if {$px <= $first_x + 10.0 && abs($py - $first_y) <= 120.0} {
            lappend front $point
        }
    }
    # A channel cluster also stands within reach of a cluster already placed, so that a fix
    # that needs more cells than one cluster holds can reach the next through its buffers.
    set best {}
    set best_count 0
    foreach candidate $candidates {
        lassign $candidate cx cy
        if {[llength $best] && $cx < [lindex $best 0]} continue
        set reaches 1
        foreach point $front {
            lassign $point px py
            if {![spare_reaches $px $py $cx $cy $spare_channel_width]} {
                set reaches 0
                break
            }
        }
        if {!$reaches} continue
        set chained 0
        foreach cluster $clusters {
            lassign $cluster name other_x other_y other_width
            if {[spare_reaches $cx $cy $other_x $other_y [expr {($spare_channel_width + $other_width) / 2.0}]]} {
                set chained 1
                break
            }
        }
        if {!$chained} continue
        if {![spare_free $cx $cy [expr {$spare_channel_width + 20.0}] $::spare_channel_keepouts]} continue
        set best $candidate
        set best_count [llength $front]
    }
    if {$best_count == 0} {
        utl::warn FLW 238 "no place for a channel cluster reaches ([format %.1f $first_x], [format %.1f $first_y])"
        break
    }
    set cluster [list "c$channel" {*}$best $spare_channel_width single]
    lappend clusters $cluster
    lassign $best cx cy
    set half [expr {$spare_channel_width / 2.0}]
    lappend ::spare_channel_keepouts [list [expr {$cx - $half}] [expr {$cy - $half}] [expr {$cx + $half}] [expr {$cy + $half}]]
    set uncovered [spare_uncovered $uncovered [list $cluster]]
    incr channel
}
foreach point $uncovered {
    utl::warn FLW 237 "row point ([format %.1f [lindex $point 0]], [format %.1f [lindex $point 1]]) in a memory block has no spare cluster within reach"
}

# masters and nets shared by every cluster
set db [ord::get_db]
foreach {kind count} $spare_kinds {
    if {[$db findMaster $kind] eq "NULL"} {
        utl::error FLW 232 "spare cell $kind is not in the library"
    }
}
set ::spare_tie_low [$db findMaster sg13g2_tielo]
set ::spare_tie_high [$db findMaster sg13g2_tiehi]
set ::spare_scan_enable [[$::spare_block findBTerm scan_en] getNet]
if {$::spare_scan_enable eq "NULL"} {
    utl::error FLW 233 "port scan_en drives no net"
}

proc spare_tie {cluster master pin} {
    set inst [odb::dbInst_create $::spare_block $master "spare_${cluster}_[incr ::spare_count]"]
    set net [odb::dbNet_create $::spare_block "spare_${cluster}_tie_$::spare_count"]
    [$inst findITerm $pin] connect $net
    lappend ::spare_cells $inst
    return $net
}

# cells packed on the rows of the cluster's square, west to east and south to north
proc spare_place {cells x y width} {
    set half [expr {$width / 2.0}]
    set site_width [spare_um [[[lindex [dict get $::spare_rows 0] 0 2] getSite] getWidth]]
    set index [expr {int(floor(($y - $half - [lindex $::spare_core 1]) / $::spare_row_height))}]
    set cursor {}
    foreach inst $cells {
        set width [spare_um [[$inst getMaster] getWidth]]
        while 1 {
            if {$cursor eq "" || $cursor + $width > $x + $half} {
                incr index
                set cursor [expr {[lindex $::spare_core 0] + ceil(($x - $half - [lindex $::spare_core 0]) / $site_width) * $site_width}]
                continue
            }
            set interval {}
            foreach candidate [dict get $::spare_rows $index] {
                lassign $candidate x0 x1
                if {$cursor >= $x0 && $cursor + $width <= $x1} {
                    set interval $candidate
                }
            }
            if {[llength $interval]} break
            set cursor ""
        }
        set row [lindex $interval 2]
        lassign [$row getOrigin] origin_x origin_y
        $inst setOrient [$row getOrient]
        $inst setLocation [expr {int(round($cursor * $::spare_dbu))}] $origin_y
        $inst setPlacementStatus FIRM
        set cursor [expr {$cursor + $width}]
    }
}

set total_area 0.0
foreach cluster $clusters {
    lassign $cluster name x y width mix
    set ::spare_count 0
    set ::spare_cells {}

    # Half a grid cluster's flops are clocked by aclk where the register port's registers
    # make up a tenth or more of the registers within reach, the rest by clk. A channel
    # cluster's one flop takes the clock of most registers within reach.
    set near 0
    set near_aclk 0
    foreach register $spare_registers {
        lassign $register rx ry port
        if {abs($rx - $x) + abs($ry - $y) <= $::spare_reach} {
            incr near
            if {$port eq "aclk"} {
                incr near_aclk
            }
        }
    }
    if {$mix eq "full"} {
        set aclk_flops [expr {$near && 10 * $near_aclk >= $near ? 2 : 0}]
    } else {
        set aclk_flops [expr {$near && 2 * $near_aclk > $near ? 1 : 0}]
    }

    set gates {}
    set flops {}
    foreach {kind count} $spare_kinds {
        set master [$db findMaster $kind]
        if {$mix ne "full"} {
            set count 1
        }
        for {set k 0} {$k < $count} {incr k} {
            set inst [odb::dbInst_create $::spare_block $master "spare_${name}_[incr ::spare_count]"]
            if {[$master findMTerm SCD] ne "NULL"} {
                lappend flops $inst
            } else {
                lappend gates $inst
            }
        }
    }

    # ties: every gate input and flop data pin low, each flop's reset high
    set low_pins {}
    foreach inst $gates {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getSigType] ni {POWER GROUND}} {
                lappend low_pins $iterm
            }
        }
    }
    foreach inst $flops {
        lappend low_pins [$inst findITerm D]
    }
    set net NULL
    set loads 0
    foreach iterm $low_pins {
        if {$net eq "NULL" || $loads == $::spare_tie_fanout} {
            set net [spare_tie $name $::spare_tie_low L_LO]
            set loads 0
        }
        $iterm connect $net
        incr loads
    }
    set net [spare_tie $name $::spare_tie_high L_HI]
    foreach inst $flops {
        [$inst findITerm RESET_B] connect $net
    }

    # flops on the clock tree and in the scan chains, stitched with the others
    foreach inst $flops {
        set clock_port [expr {[lsearch $flops $inst] < $aclk_flops ? "aclk" : "clk"}]
        [$inst findITerm CLK] connect [[$::spare_block findBTerm $clock_port] getNet]
        set q [odb::dbNet_create $::spare_block "[$inst getName]_scan_q"]
        [$inst findITerm Q] connect $q
        [$inst findITerm SCD] connect $q
        [$inst findITerm SCE] connect $::spare_scan_enable
    }

    spare_place [concat $flops $gates $::spare_cells] $x $y $width
    foreach inst [concat $gates $::spare_cells] {
        $inst setDoNotTouch 1
    }
    foreach inst [concat $flops $gates $::spare_cells] {
        set master [$inst getMaster]
        set total_area [expr {$total_area + [spare_um [$master getWidth]] * [spare_um [$master getHeight]]}]
    }
    utl::info FLW 234 "spare cluster $name at ([format %.1f $x], [format %.1f $y]), $aclk_flops flops on aclk"
}
utl::info FLW 235 "[llength $clusters] spare clusters, $channel of them in the memory blocks, grid of $columns x $lines points, pitch [format %.1f $pitch_x] x [format %.1f $pitch_y] um, [format %.0f $total_area] um2"
