set ::pin_block [ord::get_db_block]
set ::pin_dbu [$::pin_block getDbUnitsPerMicron]
set ::pin_assigned {}

proc pin_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach bterm [$::pin_block getBTerms] {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
            }
        }
    }
    if {![llength $names]} {
        utl::error FLW 111 "no port matches $patterns"
    }
    return [lsort -unique $names]
}

proc pin_region {patterns edge from to} {
    set names [pin_names $patterns]
    lappend ::pin_assigned {*}$names
    set_io_pin_constraint -pin_names $names -region $edge:[format %.2f $from]-[format %.2f $to]
}

# extent of the macros whose instance names match, in um
proc pin_macro_box {pattern} {
    set box {}
    foreach inst [$::pin_block getInsts] {
        if {![[$inst getMaster] isBlock] || ![string match $pattern [$inst getName]]} continue
        set bbox [$inst getBBox]
        set edges [lmap value [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]] {expr {$value / double($::pin_dbu)}}]
        if {![llength $box]} {
            set box $edges
        } else {
            set box [list [expr {min([lindex $box 0], [lindex $edges 0])}] [expr {min([lindex $box 1], [lindex $edges 1])}] \
                         [expr {max([lindex $box 2], [lindex $edges 2])}] [expr {max([lindex $box 3], [lindex $edges 3])}]]
        }
    }
    if {![llength $box]} {
        utl::error FLW 112 "no macro matches $pattern"
    }
    return $box
}

set die [$::pin_block getDieArea]
set die_width [expr {[$die dx] / double($::pin_dbu)}]
set die_height [expr {[$die dy] / double($::pin_dbu)}]
set ring [pin_macro_box "*u_ring*u_macro*"]
set wifi [pin_macro_box "*u_wifi_det*u_macro*"]
set corner 20.0
set clearance 10.0

# samples, middle of the west edge
pin_region {rf_*} left [expr {$die_height / 2 - 100}] [expr {$die_height / 2 + 100}]

# ble replay, hits and antenna switch, north edge west of the ring
pin_region {ble_* ant_*} top $corner [expr {[lindex $ring 0] - $clearance}]

# wi-fi replay and detection, east edge between the ring and the wi-fi lines
pin_region {wifi_*} right [expr {[lindex $wifi 3] + $clearance}] [expr {[lindex $ring 1] - $clearance}]

# register port, scan, clocks and resets, south edge west of the wi-fi lines
set centre [expr {$die_width / 2}]
pin_region {axi_* irq} bottom $corner [expr {$centre - 60}]
pin_region {clk aclk rst_n aresetn} bottom [expr {$centre - 40}] [expr {$centre + 40}]
pin_region {scan_* test_mode} bottom [expr {$centre + 60}] [expr {[lindex $wifi 0] - $clearance}]

set missing {}
foreach bterm [$::pin_block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getName] ni $::pin_assigned} {
        lappend missing [$bterm getName]
    }
}
if {[llength $missing]} {
    utl::error FLW 113 "ports without a pin region: $missing"
}
