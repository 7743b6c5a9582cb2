lassign $argv netlist report_dir

proc words_of {file} {
    set channel [open $file]
    set words [regexp -all -inline {\S+} [read $channel]]
    close $channel
    return $words
}

# libraries
# Besides the cells that the approved list removes, the scan flops are barred: they come in
# at the floorplan swap, and synthesis would otherwise use their scan mux as plain logic.
set barred [concat [words_of $::env(DONT_USE_FILE)] {sg13g2_sdf* sg13g2_dfrbp_2 sg13g2_lgcp_1}]
read_liberty -dont_use $barred {*}$::env(SYNTH_LIBS)
read_lef {*}$::env(SYNTH_LEFS)

# registers
# The register policy keep and set_keep_registers hold every register of the RTL by name,
# constant and equal ones included, so that the layout can be proved register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}
set_thread_count $::env(SYNTH_THREADS)

# design
set includes {}
foreach folder $::env(RTL_INCLUDES) {
    lappend includes -include $folder
}
read_rtl -top $::env(SYNTH_TOP) {*}$includes {*}[words_of $::env(RTL_FILE_LIST)]
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $report_dir/stages -words $report_dir/words.v
report_results
report_cell_usage > $report_dir/cells.txt
report_design_area > $report_dir/area.txt
report_checks -path_count 20 > $report_dir/paths.txt
write_netlist $netlist
