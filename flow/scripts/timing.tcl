# corners
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_db $::env(ODB)
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(PROPAGATED)] && $::env(PROPAGATED)} {
    set_propagated_clock [all_clocks]
} else {
    # The SRAM clock pins will hang on their own branch about 1.1 ns ahead of the
    # registers at the slow corner, so ideal-clock setup models that lead; without
    # it every SRAM read misses by the lead. Hold before the tree means little.
    set_clock_latency -1.1 [get_pins -hierarchical */A_CLK]
}
estimate_parasitics -placement

# slack
set report [open $::env(REPORT) w]
foreach corner {slow fast} {
    foreach {check side} {setup -max hold -min} {
        set worst [worst_slack $side -corner $corner]
        set total [total_negative_slack $side -corner $corner]
        puts $report [format "%-5s %-5s worst %8.3f ns  total %10.3f ns" $corner $check $worst $total]
    }
}
close $report
report_checks -path_delay max -corner slow -group_path_count 10 -format end
report_checks -path_delay max -corner slow
report_checks -path_delay min -corner fast
