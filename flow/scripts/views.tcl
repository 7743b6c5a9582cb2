# hand-off views at one corner
# One corner is loaded at a time, since with several the fast timing model gets the slow
# corner's clock-to-output.
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(ODB)

# timing model
# The constraints are read without their driving cell, which the timing model would
# otherwise count into every input arc.
rename set_driving_cell view_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(VIEW_SDC)
rename set_driving_cell {}
rename view_set_driving_cell set_driving_cell

read_spef $::env(SPEF)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name pdet_$::env(VIEW_CORNER) $::env(OUTPUT)/pdet_$::env(VIEW_CORNER).lib

# abstract and netlists
if {[info exists ::env(VIEW_PHYSICAL)]} {
    write_abstract_lef -bloat_occupied_layers $::env(OUTPUT)/pdet.lef
    # fill cells hold no logic, so only the netlist with supplies keeps them
    write_verilog -remove_cells [get_lib_cells sg13g2_fill_*] $::env(OUTPUT)/pdet.v
    write_verilog -include_pwr_gnd $::env(OUTPUT)/pdet_power.v
}
