# ECO on the routed layout
# Reads the routed database with the parasitics that the sign-off extraction wrote for it,
# one file for each corner, and repairs what still misses at the slow and fast corners:
# slew, capacitance, fan-out, setup and hold. The flow's own extraction reads long nets
# lighter than the sign-off's (one select path read +0.19 ns here and -0.41 ns at
# sign-off), so the repair works from the sign-off's wires. Cells that the repair leaves
# alone are locked while the new and changed ones are legalized, and only the nets whose
# pins changed or moved are routed again. With nothing to repair the layout passes on
# unchanged. The result is 5_eco.odb, which the final stage reads in place of 5_route.odb.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
# approved cells only, as in every stage, and the reset bypass muxes untouched
source [file join [file dirname [info script]] dont_use.tcl]

# slack kept in hand against the small remaining differences from the sign-off timing
# Hold is padded to 0.07 ns: the sign-off extraction reads the scan-in ports' hold down to
# 0.05 ns after the repair at global route, which keeps 0.1 ns in the flow's own estimate.
set ::eco_setup_margin 0.1
set ::eco_hold_margin 0.07
set ::eco_block [ord::get_db_block]
define_process_corner -ext_model_index 0 X

proc eco_extract {name} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(RESULTS_DIR)/$name.spef
    read_spef $::env(RESULTS_DIR)/$name.spef
}

# limit misses of standard cells by kind, from the timer's report of violators
# The memories' Liberty views give their outputs a capacitance limit of 6.4e-14 in units
# of pF, which no load meets; those pins are counted apart and left to the setup repair.
proc eco_limit_misses {report} {
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $report
    set misses [dict create slew 0 capacitance 0 fanout 0 memory 0]
    set kind ""
    set stream [open $report]
    while {[gets $stream line] >= 0} {
        set line [string trim $line]
        if {$line eq "" || [string match "Pin *" $line] || [regexp {^-+$} $line]} continue
        if {[regexp {^\[(INFO|WARNING) [A-Z]+-[0-9]+\]} $line]} continue
        if {[regexp {^max (slew|capacitance|fanout)$} $line -> kind]} continue
        if {$kind eq "" || ![regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)$} $line -> pin]} {
            close $stream
            utl::error FLW 186 "unread line in $report: $line"
        }
        set inst [$::eco_block findInst [file dirname $pin]]
        if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
            dict incr misses memory
        } else {
            dict incr misses $kind
        }
    }
    close $stream
    return $misses
}

# worst slacks in ns and limit misses of the loaded layout, as a dict
proc eco_state {report} {
    return [dict merge [eco_limit_misses $report] [dict create \
        setup [sta::time_sta_ui [sta::worst_slack_cmd max]] \
        hold [sta::time_sta_ui [sta::worst_slack_cmd min]]]]
}

proc eco_describe {state} {
    return [format "setup %.3f ns, hold %.3f ns, %d slew, %d capacitance, %d fanout misses (and %d at memory pins)" \
        [dict get $state setup] [dict get $state hold] [dict get $state slew] \
        [dict get $state capacitance] [dict get $state fanout] [dict get $state memory]]
}

# each cell's master, location and orientation
proc eco_cells {} {
    set cells [dict create]
    foreach inst [$::eco_block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $cells
}

# each net's signal pins
proc eco_nets {} {
    set nets [dict create]
    foreach net [$::eco_block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        dict set nets [$net getName] [lsort $pins]
    }
    return $nets
}

# the sign-off extraction of the routed layout, one file for each corner of the flow
foreach {corner spef} [list slow $::env(ECO_SLOW_SPEF) fast $::env(ECO_FAST_SPEF)] {
    if {![file exists $spef]} {
        utl::error FLW 187 "no parasitics for the $corner corner: $spef"
    }
    read_spef -corner $corner $spef
}
set before [eco_state $::env(REPORTS_DIR)/5_eco_before_limits.rpt]
utl::info FLW 181 "ECO input: [eco_describe $before]"

# repair
# Limits are repaired with the flow's margins, as in the earlier stages; setup and hold
# only where they miss the margins above.
set cells [eco_cells]
set nets [eco_nets]
source $::env(FASTROUTE_TCL)
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
if {[dict get $before setup] < $::eco_setup_margin} {
    repair_timing -setup -setup_margin $::eco_setup_margin -verbose
}
if {[dict get $before hold] < $::eco_hold_margin} {
    repair_timing -hold -hold_margin $::eco_hold_margin {*}$::env(ECO_HOLD_ARGS) -verbose
}

# cells that the repair added or changed
set changed {}
foreach inst [$::eco_block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name] || [dict get $cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        lappend changed $name
    }
}
set removed [expr {[dict size $cells] + [llength $changed] - [llength [$::eco_block getInsts]]}]
if {![llength $changed] && !$removed} {
    utl::info FLW 182 "ECO: nothing to repair, the routed layout passes on unchanged"
    orfs_write_db $::env(RESULTS_DIR)/5_eco.odb
    exit
}
remove_fillers

# legalize the new and changed cells only
set locked {}
set changed_set [dict create]
foreach name $changed {
    dict set changed_set $name 1
}
foreach inst [$::eco_block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed_set [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
set cells_after [eco_cells]
set moved {}
foreach name $changed {
    lappend moved $name
}
foreach {name value} $cells_after {
    if {[dict exists $cells $name] && [dict get $cells $name] ne $value} {
        lappend moved $name
    }
}
set moved [lsort -unique $moved]
check_placement -verbose

# nets to route again: those whose pins changed, or that touch a new, changed or moved cell
set reroute [dict create]
foreach {name pins} [eco_nets] {
    if {![dict exists $nets $name] || [dict get $nets $name] ne $pins} {
        dict set reroute $name 1
    }
}
foreach name $moved {
    set inst [$::eco_block findInst $name]
    if {$inst eq "NULL"} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set reroute [$net getName] 1
        }
    }
}
set destroyed 0
foreach name [dict keys $reroute] {
    set net [$::eco_block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
utl::info FLW 183 "ECO: [llength $moved] cells new, changed or moved; [dict size $reroute] nets to route again, $destroyed wires taken up"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1]
if {[info exists ::env(OR_SEED)]} {
    lappend route_args -or_seed $::env(OR_SEED)
}
detailed_route {*}$route_args
if {![design_is_routed]} {
    utl::error FLW 184 "ECO: the layout has unrouted nets after routing again"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

eco_extract 5_eco_after
utl::info FLW 185 "ECO result in the flow's own extraction: [eco_describe [eco_state $::env(REPORTS_DIR)/5_eco_after_limits.rpt]]"
orfs_write_db $::env(RESULTS_DIR)/5_eco.odb
