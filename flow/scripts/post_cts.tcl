set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source [file join [file dirname [info script]] memory_clock.tcl]

# aclk tree delayed to the clk tree's insertion
# The two trees are built apart, and the small aclk tree came out about 1 ns earlier
# than clk's. Paths between the domains are timed, so buffers at the aclk root bring
# its mean register arrival to that of clk at the slow corner.
set root [get_nets -of_objects [get_ports aclk]]
set added {}
for {set step 0} {$step < 40} {incr step} {
    set lag [expr {[mean_clock_arrival clk slow] - [mean_clock_arrival aclk slow]}]
    if {$lag < 0.06} break
    set cell [expr {$lag > 0.3 ? "sg13g2_buf_2" : "sg13g2_buf_4"}]
    lappend added [insert_buffer -buffer_cell $cell -net $root -buffer_name aclk_delay -net_name aclk_delay]
    estimate_parasitics -placement
}
if {[llength $added]} {
    set_dont_touch $added
}
utl::info FLW 141 "aclk delayed by [llength $added] buffers, mean arrival [format %.3f [mean_clock_arrival aclk slow]] ns against clk [format %.3f [mean_clock_arrival clk slow]] ns"

# port budgets after the tree
# The SDC is read again once the tree exists, so that port delays count from the mean
# register clock arrival; timing repair runs here instead of in the tree step.
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
