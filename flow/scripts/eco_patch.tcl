# Functional ECO on the routed layout of the release
# The cones that eco_cones.py found in the synthesized netlist of the patched RTL are copied
# into the routed database: new cells and nets, new registers as scan flops on the nearest
# clock and scan enable branches, and each changed register input moved to its new cone.
# Gates that the change leaves without a load are removed. The new cells are placed in free
# sites with every other cell locked, and only the nets whose pins changed are routed again.
# The result is 5_route.odb of the ECO, which the timing repair of eco.tcl then reads.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_start.odb 6_start.sdc
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] dont_use.tcl]
source $::env(ECO_CONES)

set ::patch_block [ord::get_db_block]
set db [ord::get_db]
set dbu [$::patch_block getDbUnitsPerMicron]

proc patch_signal_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}} {
            lappend nets $net
        }
    }
    return $nets
}

# each net's signal pins
proc patch_net_pins {} {
    set nets [dict create]
    foreach net [$::patch_block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        foreach bterm [$net getBTerms] {
            lappend pins [$bterm getName]
        }
        dict set nets [$net getName] [lsort $pins]
    }
    return $nets
}

# names as the layout keeps those read from the netlist, with their brackets escaped
proc patch_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc patch_find_inst {name} {
    set inst [$::patch_block findInst $name]
    if {$inst eq "NULL"} {
        utl::error FLW 191 "ECO: instance $name is not in the layout"
    }
    return $inst
}

# the layout net of a reference from the cone file
proc patch_net {ref} {
    lassign $ref kind name pin
    switch -- $kind {
        net {
            set net [$::patch_block findNet [patch_name $name]]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $::patch_block [patch_name $name]]
            }
            return $net
        }
        pin {
            set iterm [[patch_find_inst $name] findITerm $pin]
            if {$iterm eq "NULL"} {
                utl::error FLW 192 "ECO: $name has no pin $pin"
            }
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $::patch_block "${name}_$pin"]
                $iterm connect $net
            }
            dict set ::patch_leaf_nets [$net getName] $net
            return $net
        }
        port {
            # past the port's own input buffer, where there is one
            set net [[$::patch_block findBTerm $name] getNet]
            set loads {}
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend loads $iterm
                }
            }
            if {[llength $loads] == 1} {
                set inst [[lindex $loads 0] getInst]
                if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                    foreach iterm [$inst getITerms] {
                        if {[$iterm isOutputSignal]} {
                            set net [$iterm getNet]
                        }
                    }
                }
            }
            dict set ::patch_leaf_nets [$net getName] $net
            return $net
        }
    }
    utl::error FLW 193 "ECO: unknown reference $ref"
}

proc patch_connect {inst connections} {
    foreach {pin ref} $connections {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            utl::error FLW 194 "ECO: [$inst getName] has no pin $pin"
        }
        $iterm connect [patch_net $ref]
    }
}

proc patch_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        utl::error FLW 195 "ECO: no cell $name in the libraries"
    }
    return $master
}

proc patch_distance {a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# the nearest of the given cells' nets on a pin, with fewer than limit loads
proc patch_nearest_net {inst candidates pin limit} {
    set ranked [lsort -integer -index 0 [lmap other $candidates {list [patch_distance $inst $other] $other}]]
    foreach item $ranked {
        set net [[[lindex $item 1] findITerm $pin] getNet]
        if {$net eq "NULL"} continue
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads < $limit} {
            return $net
        }
    }
    utl::error FLW 196 "ECO: no $pin net near [$inst getName] has fewer than $limit loads"
}

set ::patch_leaf_nets [dict create]
set cells_before [dict create]
foreach inst [$::patch_block getInsts] {
    dict set cells_before [$inst getName] [[$inst getMaster] getName]
}
set nets_before [patch_net_pins]

remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# copied cones
set new_insts {}
foreach cell $eco_logic {
    lassign $cell name master connections
    set inst [odb::dbInst_create $::patch_block [patch_master $master] $name]
    patch_connect $inst $connections
    lappend new_insts $inst
}

# new registers, as the scan twins that every register of the layout is
set new_registers {}
foreach register $eco_registers {
    lassign $register name master connections siblings
    set inst [odb::dbInst_create $::patch_block [patch_master [regsub {^sg13g2_d} $master sg13g2_sd]] [patch_name $name]]
    patch_connect $inst $connections
    lappend new_insts $inst
    lappend new_registers [list $inst [lmap sibling $siblings {patch_find_inst $sibling}]]
}

# changed inputs of kept registers
set released {}
foreach endpoint $eco_endpoints {
    lassign $endpoint name pin ref
    set iterm [[patch_find_inst $name] findITerm $pin]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect [patch_net $ref]
    if {$old ne "NULL"} {
        lappend released $old
    }
}

# tie cells, one for each pin they drive
foreach tie $eco_ties {
    lassign $tie net_name name master pin
    set net [$::patch_block findNet $net_name]
    if {$net eq "NULL"} continue
    set count 0
    foreach iterm [$net getITerms] {
        set inst [odb::dbInst_create $::patch_block [patch_master $master] "${name}_$count"]
        set tied [odb::dbNet_create $::patch_block "${net_name}_$count"]
        $iterm disconnect
        $iterm connect $tied
        [$inst findITerm $pin] connect $tied
        lappend new_insts $inst
        incr count
    }
    odb::dbNet_destroy $net
}

# gates left without a load, back through their inputs
set removed 0
while {[llength $released]} {
    set released [lassign $released net]
    if {[$::patch_block findNet [$net getName]] eq "NULL" || [llength [$net getBTerms]]} continue
    set driver NULL
    set loaded 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[$iterm isInputSignal]} {
            set loaded 1
        }
    }
    if {$loaded || $driver eq "NULL"} continue
    set master [$driver getMaster]
    if {[$master isBlock] || [$master findMTerm CLK] ne "NULL" || [$master findMTerm GATE] ne "NULL"} continue
    set busy 0
    set inputs {}
    foreach iterm [$driver getITerms] {
        set other [$iterm getNet]
        if {$other eq "NULL" || [$other getSigType] in {POWER GROUND}} continue
        if {[$iterm isOutputSignal] && $other ne $net} {
            foreach load [$other getITerms] {
                if {[$load isInputSignal]} {
                    set busy 1
                }
            }
        } elseif {[$iterm isInputSignal]} {
            lappend inputs $other
        }
    }
    if {$busy} continue
    utl::info FLW 197 "ECO: removing [$driver getName] ([$master getName]), which drives nothing now"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    lappend released {*}$inputs
}

# first places: each new cell at the middle of the placed cells it connects to
foreach pass {1 2 3 4} {
    foreach inst $new_insts {
        set xs {}
        set ys {}
        foreach net [patch_signal_nets $inst] {
            foreach iterm [$net getITerms] {
                set other [$iterm getInst]
                if {$other eq $inst || [$other getPlacementStatus] eq "NONE"} continue
                lassign [$other getLocation] x y
                lappend xs $x
                lappend ys $y
            }
        }
        if {![llength $xs]} continue
        $inst setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
        $inst setOrient R0
        $inst setPlacementStatus PLACED
    }
}
foreach inst $new_insts {
    if {[$inst getPlacementStatus] eq "NONE"} {
        utl::error FLW 198 "ECO: [$inst getName] connects to no placed cell"
    }
}

# fan-out of the kept nets that the cones read
# A kept net that the new loads take over the fan-out limit of eight feeds them through a
# buffer of their own, with the kept loads nearest to it where it still has too many, so
# that the timing repair that follows has nothing to move.
set fanout_buffers 0
dict for {name net} $::patch_leaf_nets {
    set kept {}
    set added {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[lsearch -exact $new_insts [$iterm getInst]] >= 0} {
            lappend added $iterm
        } else {
            lappend kept $iterm
        }
    }
    if {[llength $kept] + [llength $added] <= 8} continue
    set buffer [odb::dbInst_create $::patch_block [patch_master sg13g2_buf_2] "eco_fanout_$fanout_buffers"]
    set output [odb::dbNet_create $::patch_block "eco_fanout_net_$fanout_buffers"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    lappend new_insts $buffer
    incr fanout_buffers
    set xs {}
    set ys {}
    foreach iterm $added {
        $iterm disconnect
        $iterm connect $output
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    $buffer setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    $buffer setOrient R0
    $buffer setPlacementStatus PLACED
    set over [expr {[llength $kept] + 1 - 8}]
    if {$over > 0} {
        set anchor $buffer
        set ranked [lsort -integer -index 0 [lmap iterm $kept {list [patch_distance $anchor [$iterm getInst]] $iterm}]]
        foreach item [lrange $ranked 0 [expr {$over - 1}]] {
            set iterm [lindex $item 1]
            $iterm disconnect
            $iterm connect $output
        }
    }
    utl::info FLW 204 "ECO: [$buffer getName] takes [llength $added] new loads of $name, which had [llength $kept]"
}

# scan enable of new registers: the nearest branch of its tree with room, as a net of the
# tree drives at most eight pins
foreach item $new_registers {
    lassign $item inst siblings
    [$inst findITerm SCE] connect [patch_nearest_net $inst $siblings SCE 8]
}

# clock of new registers
# Every leaf of the tree already drives its limit of eight sinks, so the new registers get
# leaf buffers of their own, at most eight sinks each, fed from the branch that feeds the
# leaf of the nearest sibling, where that branch has room.
proc patch_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

set ordered [lsort -integer -index 0 [lmap item $new_registers {list [lindex [[lindex $item 0] getLocation] 0] $item}]]
set group_count [expr {([llength $ordered] + 7) / 8}]
set group_size [expr {$group_count ? ([llength $ordered] + $group_count - 1) / $group_count : 0}]
for {set group 0} {$group < $group_count} {incr group} {
    set members [lrange $ordered [expr {$group * $group_size}] [expr {($group + 1) * $group_size - 1}]]
    set first [lindex $members 0 1 0]
    set siblings [lindex $members 0 1 1]
    set branch NULL
    foreach item [lsort -integer -index 0 [lmap other $siblings {list [patch_distance $first $other] $other}]] {
        set leaf [patch_driver [[[lindex $item 1] findITerm CLK] getNet]]
        if {$leaf eq "NULL"} continue
        set leaf_inst [$leaf getInst]
        set input [[$leaf_inst findITerm A] getNet]
        if {$input eq "NULL"} continue
        set loads 0
        foreach iterm [$input getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads < 8} {
            set branch $input
            set master [$leaf_inst getMaster]
            break
        }
    }
    if {$branch eq "NULL"} {
        utl::error FLW 202 "ECO: no clock branch with room near [$first getName]"
    }
    set buffer [odb::dbInst_create $::patch_block $master "clkbuf_eco_$group"]
    set net [odb::dbNet_create $::patch_block "clknet_eco_$group"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $branch
    [$buffer findITerm X] connect $net
    set xs {}
    set ys {}
    foreach item $members {
        set inst [lindex $item 1 0]
        [$inst findITerm CLK] connect $net
        lassign [$inst getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    $buffer setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    $buffer setOrient R0
    $buffer setPlacementStatus PLACED
    lappend new_insts $buffer
    utl::info FLW 203 "ECO: [$buffer getName] ([$master getName]) clocks [llength $members] new registers from [$branch getName]"
}

# scan: the new registers go into the chain just ahead of the nearest kept sibling
if {[llength $new_registers]} {
    set first [lindex $new_registers 0 0]
    set next [lindex [lsort -integer -index 0 [lmap other [lindex $new_registers 0 1] {list [patch_distance $first $other] $other}]] 0 1]
    set chain [lsort -integer -index 0 [lmap item $new_registers {list [lindex [[lindex $item 0] getLocation] 0] [lindex $item 0]}]]
    set input [[$next findITerm SCD] getNet]
    [$next findITerm SCD] disconnect
    foreach item $chain {
        set inst [lindex $item 1]
        [$inst findITerm SCD] connect $input
        set input [[$inst findITerm Q] getNet]
    }
    [$next findITerm SCD] connect $input
    utl::info FLW 199 "ECO: [llength $chain] new scan flops ahead of [$next getName]"
}
global_connect

# legalize the new cells only
set locked {}
foreach inst [$::patch_block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_insts $inst] < 0} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# nets to route again: those whose pins changed
set reroute 0
set nets_after [patch_net_pins]
foreach {name pins} $nets_after {
    if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq $pins} continue
    set net [$::patch_block findNet $name]
    incr reroute
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
set added 0
foreach inst [$::patch_block getInsts] {
    if {![dict exists $cells_before [$inst getName]]} {
        incr added
    }
}
utl::info FLW 200 "ECO: $added cells added, $removed removed, $reroute nets to route"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_patch.rpt

set route_args [list -output_drc $::env(REPORTS_DIR)/5_patch_drc.rpt -verbose 1]
if {[info exists ::env(OR_SEED)]} {
    lappend route_args -or_seed $::env(OR_SEED)
}
detailed_route {*}$route_args
if {![design_is_routed]} {
    utl::error FLW 201 "ECO: the layout has unrouted nets after routing again"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/patch_antennas.log
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
file copy -force $::env(RESULTS_DIR)/6_start.sdc $::env(RESULTS_DIR)/5_route.sdc
