set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# clock root buffers at the pins
# The tree's root buffer stands where the tree builder put it, and the clock port's net
# ran to it and to the memory branch heads. A timing view lumps that net into the clock
# pin, and with the SoC's driving cell the views' clock arrival was 14 ps later than flat
# timing at the slow corner. Each clock port now drives one buffer at its pin, held FIRM,
# and the port net is dont_touch. The buffer itself stays free, since the aclk delay
# buffers are inserted behind it.
source [file join [file dirname [info script]] pin_sites.tcl]
foreach port {clk aclk} {
    set bterm [[ord::get_db_block] findBTerm $port]
    set net [$bterm getNet]
    set buffer [sta::sta_to_db_inst [insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_16 \
        -buffer_name ${port}_root -net_name ${port}_root]]
    set pin [$bterm getBBox]
    port_place $buffer [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}]
    $net setDoNotTouch 1
}
estimate_parasitics -placement
utl::info FLW 143 "clock root buffers placed at the clk and aclk pins"

source [file join [file dirname [info script]] memory_clock.tcl]

# aclk tree delayed to the clk tree's insertion
# The two trees are built apart, and the small aclk tree came out about 1 ns earlier
# than clk's. Paths between the domains are timed, so buffers at the aclk root bring
# its mean register arrival to that of clk at the slow corner.
set root [get_nets -of_objects [get_pins -of_objects [get_cells aclk_root*] -filter "direction == output"]]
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
