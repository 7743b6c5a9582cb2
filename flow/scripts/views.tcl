# hand-off views at one corner
# One corner is loaded at a time, since with several the fast timing model gets the slow
# corner's clock-to-output. The functional constraints are read without their driving
# cell, which the timing model would otherwise count into every input arc.
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(ODB)

rename set_driving_cell view_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
rename set_driving_cell {}
rename view_set_driving_cell set_driving_cell

read_spef $::env(SPEF)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name pdet_$::env(VIEW_CORNER) $::env(OUTPUT)/pdet_$::env(VIEW_CORNER).lib

# abstract
if {$::env(VIEW_CORNER) eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(OUTPUT)/pdet.lef
}
