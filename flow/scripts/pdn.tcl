# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: rails on Metal1 under vertical TopMetal1 straps
# Metal5 straps over the rows left the VSS rails near them without vias, so the
# rails connect straight to TopMetal1. TopMetal2 stays free; the straps are the pins.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins

# strap offset
# Each strap drops a via stack to every rail beneath it, which takes upright tracks. VDD and
# VSS straps alternate, one every 30 um. The ring's west edge lies midway between two straps,
# since the wires that rise beside the ring pass its lower channel's mouth there: global
# routing overflowed that mouth with a strap 2 um from the edge, and at release 1.5 with one
# 19 um from it.
set strap_pitch 60.0
set strap_spacing [expr {$strap_pitch / 2.0}]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_x0 [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set ring_x0 {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "*u_ring*" [$inst getName]]} {
        set x0 [expr {[[$inst getBBox] xMin] / double($dbu)}]
        set ring_x0 [expr {[llength $ring_x0] ? min($ring_x0, $x0) : $x0}]
    }
}
if {![llength $ring_x0]} {
    utl::error FLW 144 "no ring macro for the strap offset"
}
set strap_offset [expr {fmod($ring_x0 - $core_x0 - $strap_spacing / 2.0, $strap_spacing)}]
if {$strap_offset < 3.0} {
    set strap_offset [expr {$strap_offset + $strap_spacing}]
}
utl::info FLW 140 "TopMetal1 straps from [format %.2f [expr {$core_x0 + $strap_offset}]] um every [format %.1f $strap_spacing] um, the ring's west edge at [format %.2f $ring_x0] um"
add_pdn_stripe -grid core -layer TopMetal1 -width 6.0 -pitch $strap_pitch -offset $strap_offset -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 2

# memories: Metal5 straps across their upright Metal4 supply pins
# The stock grid never reaches the VDD!, VDDARRAY! and VSS! pins, which end on Metal4.
# At this pitch both VDD! (a third of the macro, at its pin edge) and VDDARRAY! meet a VDD strap,
# and Metal5 over the macros stays mostly free for signals.
set memory_masters {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master isBlock]} {
            lappend memory_masters "^[$master getName]\$"
        }
    }
}
define_pdn_grid -name memories -macro -cells $memory_masters -voltage_domains CORE -halo 2.0
add_pdn_stripe -grid memories -layer Metal5 -width 2.0 -pitch 30.24 -offset 3.78
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}
