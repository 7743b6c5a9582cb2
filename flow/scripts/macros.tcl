# spacing in um
set ::macro_channel 90.0
set ::macro_pair_gap 20.0
set ::macro_column_gap 120.0
set ::macro_halo 10.0
set ::macro_pin_halo 5.0
set ::macro_east_clearance 10.0
set ::macro_wifi_clearance 20.0
set ::macro_lag128_back 8.0
set ::macro_gap_apron 30.0
set ::macro_corner_size 60.0
set ::macro_strap_offset 15.0
set ::macro_strap_width 6.0
set ::macro_port_reach 30.0

proc macro_find {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        utl::error FLW 101 "[llength $found] macros match $pattern, one expected"
    }
    return [lindex $found 0]
}

proc macro_size {inst} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set master [$inst getMaster]
    return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# lower left on the site and row grid, rounded down, or up in y with "up"
proc macro_snap {x y {vertical down}} {
    set core [[ord::get_db_block] getCoreArea]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set x0 [expr {[$core xMin] / double($dbu)}]
    set y0 [expr {[$core yMin] / double($dbu)}]
    set site [[lindex [[ord::get_db_block] getRows] 0] getSite]
    set site_width [expr {[$site getWidth] / double($dbu)}]
    set row_height [expr {[$site getHeight] / double($dbu)}]
    set rows [expr {($y - $y0) / $row_height}]
    set rows [expr {$vertical eq "up" ? ceil($rows - 1e-6) : floor($rows + 1e-6)}]
    return [list [expr {$x0 + floor(($x - $x0) / $site_width + 1e-6) * $site_width}] [expr {$y0 + $rows * $row_height}]]
}

# place one macro with its halo and a placement blockage over the halo
proc macro_put {inst x y orient} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    lassign [macro_snap $x $y] x y
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM

    set side [expr {round($::macro_halo * $dbu)}]
    set pin_side [expr {round($::macro_pin_halo * $dbu)}]
    if {$orient eq "R0"} {
        odb::dbBox_create $inst $side $pin_side $side $side
    } else {
        odb::dbBox_create $inst $side $side $side $pin_side
    }
    set box [$inst getBBox]
    set die [$block getDieArea]
    set halo [$inst getHalo]
    set x1 [expr {max([$box xMin] - [$halo xMin], [$die xMin]) / double($dbu)}]
    set y1 [expr {max([$box yMin] - [$halo yMin], [$die yMin]) / double($dbu)}]
    set x2 [expr {min([$box xMax] + [$halo xMax], [$die xMax]) / double($dbu)}]
    set y2 [expr {min([$box yMax] + [$halo yMax], [$die yMax]) / double($dbu)}]
    create_blockage -region [list $x1 $y1 $x2 $y2] -inst [$inst getName]
}

# one pair, upper over lower, with its top edge at top and its right edge at right
# The LEF has all signal pins on the bottom edge, so the upper macro stands R0 and the
# lower one MX, and both face the channel. No macro is turned by 90 degrees: its Metal4
# supply pins must stay upright under the horizontal Metal5 straps.
proc macro_pair {upper lower right top {upper_back 0.0}} {
    lassign [macro_size $upper] upper_width height
    lassign [macro_size $lower] lower_width
    lassign [macro_snap [expr {$right - $upper_back - $upper_width}] [expr {$top - $height}]] upper_x upper_y
    macro_put $upper $upper_x $upper_y R0

    # The lower macro is rounded up to its row, so that the channel never grows past its
    # width: the floorplan check allows 90 um at most.
    lassign [macro_snap [expr {$right - $lower_width}] [expr {$upper_y - $::macro_channel - $height}] up] lower_x lower_y
    macro_put $lower $lower_x $lower_y MX
    return [expr {2 * $height + $::macro_channel}]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
# The macros stand back from the core's east edge, so that with the die margin a passage of
# about 20 um runs beside them. The 10 um die margin alone was 2 to 4 upright tracks short
# beside the lower eastern banks and beside the 128 lag line.
set east_edge [expr {[$core xMax] / double($dbu) - $::macro_east_clearance}]
set core_top [expr {[$core yMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]

# ring, north-east corner: two columns of two pairs
# Banks 0 to 3 share the upper channel and banks 4 to 7 the lower one, so that a first
# read mux over bank[1:0] can sit in each channel.
set banks {}
for {set k 0} {$k < 8} {incr k} {
    lappend banks [macro_find "*u_ring*u_bank${k}*u_macro*"]
}
lassign [macro_size [lindex $banks 0]] bank_width bank_height
set pair_height [expr {2 * $bank_height + $::macro_channel}]
foreach channel {0 1} {
    set top [expr {$core_top - $channel * ($pair_height + $::macro_pair_gap)}]
    foreach column {0 1} {
        set right [expr {$east_edge - (1 - $column) * ($bank_width + $::macro_column_gap)}]
        set first [expr {4 * $channel + 2 * $column}]
        macro_pair [lindex $banks $first] [lindex $banks [expr {$first + 1}]] $right $top
    }
}

# column gap of the ring, kept free of cells
# The router lays no upright wire across a bank, so every wire between the two channels,
# or from them to the logic south of the ring, runs up this gap or along the die's east edge.
set gap_right [lindex [macro_snap [expr {$east_edge - $bank_width}] $core_top] 0]
set gap_left [expr {$gap_right - $::macro_column_gap}]
set ring_bottom [expr {[[[lindex $banks 5] getBBox] yMin] / double($dbu)}]
create_blockage -region [list $gap_left $ring_bottom $gap_right $core_top]

# apron at the gap's south end
# The rows south of the ring lose about a sixth of their upright tracks to the grid's via
# stacks, so the gap's wires need a wider front than the gap before they meet cells. The
# apron reaches 30 um south of the ring and 30 um under each lower bank.
set apron [list [expr {$gap_left - $::macro_gap_apron}] [expr {$ring_bottom - $::macro_gap_apron}] \
               [expr {$gap_right + $::macro_gap_apron}] $ring_bottom]
create_blockage -region $apron

# wi-fi lines, south-east corner: each lag line over its window line
# The 128 lag line's capture flops and the clock tree rise along the east passage to the
# Wi-Fi logic north of the lines. With the lines 20 um back the passage was still one
# upright track short beside that line at global routing, so the 128 lag line stands 8 um
# further back. The window lines can't move west, since the frozen scan pins on the south
# edge must stay west of them.
set wifi_edge [expr {[$core xMax] / double($dbu) - $::macro_wifi_clearance}]
set lag128 [macro_find "*u_wifi_det*u_lag128*u_macro*"]
set win128 [macro_find "*u_wifi_det*u_win128*u_macro*"]
set lag512 [macro_find "*u_wifi_det*u_lag512*u_macro*"]
set win512 [macro_find "*u_wifi_det*u_win512*u_macro*"]
lassign [macro_size $win512] window_width window_height
set lower_top [expr {$core_bottom + 2 * $window_height + $::macro_channel}]
macro_pair $lag512 $win512 $wifi_edge $lower_top
macro_pair $lag128 $win128 $wifi_edge [expr {$lower_top + $::macro_pair_gap + $pair_height}] $::macro_lag128_back

# east passage beside the lines, kept free of cells
# No cell stood there in release 1.3, and its upright tracks serve the wires that rise
# beside the lines.
set passage_top [expr {[[$lag128 getBBox] yMax] / double($dbu)}]
set passage_left [expr {[[$lag128 getBBox] xMax] / double($dbu) + $::macro_halo}]
create_blockage -region [list $passage_left $core_bottom [expr {[$core xMax] / double($dbu)}] $passage_top]

# no cells where wires turn past the macros' corners
# Global routing was one or two upright tracks short beside the ring's south-west bank,
# where wires rise to the lower channel's west mouth, and at the 128 lag line's north-west
# corner, where the Wi-Fi datapath's wires rise north. The rows there were 60 to 77% full,
# against 56% over the core, and are cut like the column gap's. The strip beside the ring
# runs on past the mouth and the south-west corner of bank 4, where a track was short too.
set ring_left [expr {[[[lindex $banks 5] getBBox] xMin] / double($dbu)}]
set mouth_top [expr {[[[lindex $banks 4] getBBox] yMin] / double($dbu)}]
set corner [expr {$::macro_halo + $::macro_corner_size}]
create_blockage -region [list [expr {$ring_left - $corner}] [expr {$ring_bottom - $corner}] \
    [expr {$ring_left - $::macro_halo}] [expr {$mouth_top + $corner}]]

# no rows under the strap beside the ring's west edge
# The straps stand 15 um either side of that edge (pdn.tcl), and the western one, 6 um wide,
# drops a via stack to every rail under it, in the column where wires rise beside the ring.
# Global routing then left a single track over at a gcell under that strap beside bank 1.
# With the rows cut the strap has no stack there. The strip stops short of the north edge,
# where the BLE port's buffers stand under their pins.
set strap_clearance [expr {$::macro_strap_offset + $::macro_strap_width / 2.0}]
create_blockage -region [list [expr {$ring_left - $strap_clearance}] [expr {$ring_bottom - $corner}] \
    [expr {$ring_left - $::macro_halo}] [expr {$core_top - $::macro_port_reach}]]
set lag128_left [expr {[[$lag128 getBBox] xMin] / double($dbu)}]
create_blockage -region [list [expr {$lag128_left - $corner}] [expr {$passage_top - $::macro_corner_size}] \
    [expr {$lag128_left - $::macro_halo}] [expr {$passage_top + $corner}]]

set placed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        if {[$inst getPlacementStatus] ne "FIRM"} {
            utl::error FLW 102 "macro [$inst getName] has no place in the floorplan"
        }
        incr placed
    }
}
utl::info FLW 103 "placed $placed macros"
