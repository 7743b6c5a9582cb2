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
add_pdn_stripe -grid core -layer TopMetal1 -width 6.0 -pitch 60.0 -offset 15.0 -extend_to_boundary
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
