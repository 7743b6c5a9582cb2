source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_start.odb 6_start.sdc
set_propagated_clock [all_clocks]

set ::eco_block [ord::get_db_block]
set ::eco_dbu [$::eco_block getDbUnitsPerMicron]
set ::eco_reach [expr {$::env(ECO_REACH) * $::eco_dbu}]
set ::eco_changed [dict create]
set ::eco_used {}
set ::eco_registers {}
set ::eco_repeaters {}

# layout names keep the escaped brackets of the netlist's names
proc eco_find {kind name} {
    foreach candidate [list [string map {[ \\[ ] \\]} $name] $name] {
        set object [$::eco_block find$kind $candidate]
        if {$object ne "NULL"} {
            return $object
        }
    }
    utl::error FLW 241 "ECO: [string tolower $kind] $name is not in the layout"
}

proc eco_find_net {name} {
    return [eco_find Net $name]
}

proc eco_find_inst {name} {
    return [eco_find Inst $name]
}

proc eco_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc eco_distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc eco_um {length} {
    return [format %.1f [expr {double($length) / $::eco_dbu}]]
}

proc eco_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc eco_is_tie {net} {
    set driver [eco_driver $net]
    return [expr {$driver ne "NULL" && [string match sg13g2_tie* [[$driver getMaster] getName]]}]
}

# the port at the root of a clock pin's tree
proc eco_clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
        set bterms [$net getBTerms]
        if {[llength $bterms] > 0} {
            return [[lindex $bterms 0] getName]
        }
        set driver [eco_driver $net]
        if {$driver eq "NULL"} {
            return ""
        }
        set input ""
        foreach candidate [$driver getITerms] {
            if {[$candidate isInputSignal] && [$candidate getNet] ne "NULL"} {
                set input $candidate
                break
            }
        }
        if {$input eq ""} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# A spare is unused while every input that a fix takes is on a tie. Scan, clock and
# reset pins of the flops don't count.
proc eco_unused {inst} {
    if {[lsearch -exact $::eco_used $inst] >= 0} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [[$iterm getMTerm] getName]
        if {$pin in {CLK SCD SCE RESET_B}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || ![eco_is_tie $net]} {
            return 0
        }
    }
    return 1
}

# the nearest unused spare of a kind, for a flop on the given clock
proc eco_nearest_spare {masters point {clock ""}} {
    set best ""
    set best_distance ""
    foreach inst [$::eco_block getInsts] {
        if {![string match spare_* [$inst getName]]} continue
        if {[[$inst getMaster] getName] ni $masters} continue
        if {![eco_unused $inst]} continue
        if {$clock ne "" && [eco_clock_root [$inst findITerm CLK]] ne $clock} continue
        set distance [eco_distance [eco_centre $inst] $point]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        utl::error FLW 243 "ECO: no unused spare of $masters [expr {$clock ne {} ? {on $clock} : {}}] is left"
    }
    lappend ::eco_used $best
    return $best
}

# of the nets that compute the same function, the one whose driver stands nearest
proc eco_nearest_net {names location} {
    set best ""
    foreach name $names {
        set net [eco_find_net $name]
        set driver [eco_driver $net]
        if {$driver eq "NULL"} continue
        set distance [eco_distance [eco_centre $driver] $location]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        utl::error FLW 244 "ECO: no driven net among $names"
    }
    return $best
}

proc eco_mark {net} {
    if {$net ne "NULL"} {
        dict set ::eco_changed [$net getName] $net
    }
}

# Spare gates and ties are dont_touch, which holds their pins as well: the hold is lifted
# for the one connection and put back.
proc eco_connect {inst pin net} {
    set touch [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        utl::error FLW 245 "ECO: [$inst getName] has no pin $pin"
    }
    set old [$iterm getNet]
    eco_mark $old
    if {$old ne "NULL"} {
        set old_touch [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $old_touch
    }
    set net_touch [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $net_touch
    eco_mark $net
    $inst setDoNotTouch $touch
}

proc eco_new_net {name} {
    set net [odb::dbNet_create $::eco_block $name]
    if {$net eq "NULL"} {
        utl::error FLW 246 "ECO: net $name exists already"
    }
    $net setSigType SIGNAL
    return $net
}

proc eco_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getMTerm] getName]
        }
    }
}

# Carries a net from a driver to a far load through spare buffers, each part within the
# reach; returns the net that arrives.
proc eco_repeat {source source_net target name} {
    set count 0
    while {[eco_distance [eco_centre $source] [eco_centre $target]] > $::eco_reach} {
        set best ""
        foreach master {sg13g2_buf_4 sg13g2_buf_2} {
            foreach inst [$::eco_block getInsts] {
                if {![string match spare_* [$inst getName]] || [[$inst getMaster] getName] ne $master} continue
                if {![eco_unused $inst]} continue
                set near [eco_distance [eco_centre $source] [eco_centre $inst]]
                set far [eco_distance [eco_centre $inst] [eco_centre $target]]
                if {$near > $::eco_reach} continue
                if {$best eq "" || $far < $best_far} {
                    set best $inst
                    set best_far $far
                }
            }
            if {$best ne "" && $best_far <= $::eco_reach} break
        }
        if {$best eq "" || $count >= 4} {
            utl::error FLW 248 "ECO: no spare buffer within reach carries [$source_net getName] toward [$target getName]"
        }
        lappend ::eco_used $best
        lappend ::eco_repeaters $best
        set repeated [eco_new_net ${name}_repeat$count]
        eco_connect $best A $source_net
        eco_connect $best X $repeated
        incr count
        set source $best
        set source_net $repeated
    }
    return $source_net
}

# The fix: each script in eco/ takes spares with eco_nearest_spare, joins them with
# eco_connect and eco_new_net, and names every used flop with its RTL register in
# ::eco_registers (pairs of instance and register), for the equivalence copy. The
# release's routed netlist, in which a fix finds its points, is ECO_NETLIST_FINAL.
source $::env(FASTROUTE_TCL)
global_route -start_incremental
foreach script [split $::env(ECO_FIX) " "] {
    if {$script ne ""} {
        source $script
    }
}
if {[llength $::eco_used] == 0} {
    utl::error FLW 251 "ECO: the fix in [list $::env(ECO_FIX)] used no spare"
}

# the changed nets are routed again
set lengths_before [dict create]
foreach name [dict keys $::eco_changed] {
    set wire [[dict get $::eco_changed $name] getWire]
    dict set lengths_before $name 0
    if {$wire ne "NULL"} {
        dict set lengths_before $name [$wire getLength]
        odb::dbWire_destroy $wire
    }
}
utl::info FLW 249 "ECO: [llength $::eco_used] spares used, [dict size $::eco_changed] nets to route"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_spares.rpt

set route_args [list -output_drc $::env(REPORTS_DIR)/5_spares_drc.rpt -verbose 1]
if {[info exists ::env(OR_SEED)]} {
    lappend route_args -or_seed $::env(OR_SEED)
}
detailed_route {*}$route_args
if {![design_is_routed]} {
    utl::error FLW 250 "ECO: the layout has unrouted nets after routing again"
}
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/spares_antennas.log

# record: the spares used, and each rerouted net's wire length before and after in um
set record [open $::env(ECO_RECORD) w]
foreach inst $::eco_used {
    lassign [eco_centre $inst] x y
    puts $record "spare [$inst getName] [[$inst getMaster] getName] [eco_um $x] [eco_um $y]"
}
foreach name [lsort [dict keys $::eco_changed]] {
    set net [dict get $::eco_changed $name]
    set wire [$net getWire]
    set length [expr {$wire eq "NULL" ? 0 : [$wire getLength]}]
    puts $record "net $name [eco_um [dict get $lengths_before $name]] [eco_um $length]"
}
foreach {inst register} $::eco_registers {
    puts $record "register [$inst getName] $register"
}
foreach inst $::eco_repeaters {
    puts $record "repeater [$inst getName]"
}
close $record

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
file copy -force $::env(RESULTS_DIR)/6_start.sdc $::env(RESULTS_DIR)/5_route.sdc
