# Metal-only ECO: WIFI_CTRL bit 1 from spare cells
# Only connections change. Spare cells of the release are chosen by query, nearest to the
# points that eco_points.py found, their inputs move from the ties onto the patch nets,
# and only the nets whose pins changed are routed again. No cell is added, removed, moved
# or resized, and the fill cells stay, so every base layer stays as it was.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_start.odb 6_start.sdc
set_propagated_clock [all_clocks]
source $::env(ECO_POINTS)

set ::eco_block [ord::get_db_block]
set ::eco_dbu [$::eco_block getDbUnitsPerMicron]
set ::eco_reach [expr {$::env(ECO_REACH) * $::eco_dbu}]
set ::eco_changed [dict create]
set ::eco_used {}

# layout names keep the escaped brackets of the netlist's names
proc eco_find_net {name} {
    foreach candidate [list [string map {[ \\[ ] \\]} $name] $name] {
        set net [$::eco_block findNet $candidate]
        if {$net ne "NULL"} {
            return $net
        }
    }
    utl::error FLW 241 "ECO: net $name is not in the layout"
}

proc eco_find_inst {name} {
    foreach candidate [list [string map {[ \\[ ] \\]} $name] $name] {
        set inst [$::eco_block findInst $candidate]
        if {$inst ne "NULL"} {
            return $inst
        }
    }
    utl::error FLW 242 "ECO: instance $name is not in the layout"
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

# of the nets that compute a point, the one whose driver stands nearest
proc eco_nearest_net {point location} {
    set best ""
    foreach name [dict get $::eco_points $point nets] {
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
        utl::error FLW 244 "ECO: no driven net computes $point"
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

# the points
set register_port [eco_centre [eco_find_inst [lindex [dict get $::eco_points register_port anchor] 0]]]
lassign [dict get $::eco_points read_value mend] read_name read_pin
lassign [dict get $::eco_points window_open mend] window_name window_pin
set read_inst [eco_find_inst $read_name]
set window_inst [eco_find_inst $window_name]
set read_point [eco_centre $read_inst]
set window_point [eco_centre $window_inst]
set read_value [[$read_inst findITerm $read_pin] getNet]
set window_open [[$window_inst findITerm $window_pin] getNet]
foreach {point net} [list read_value $read_value window_open $window_open] {
    if {[$net getName] ne [string map {[ \\[ ] \\]} [lindex [dict get $::eco_points $point nets] end]]} {
        utl::error FLW 247 "ECO: the pin to mend for $point is on [$net getName], not on the net found"
    }
}

# spares, nearest first
set flop_point [list [expr {([lindex $register_port 0] + [lindex $read_point 0]) / 2}] \
    [expr {([lindex $register_port 1] + [lindex $read_point 1]) / 2}]]
set flop [eco_nearest_spare sg13g2_sdfrbpq_1 $flop_point aclk]
set flop_point [eco_centre $flop]
set hold [eco_nearest_spare sg13g2_mux2_1 $flop_point]
set clear [eco_nearest_spare sg13g2_nor2b_1 $flop_point]
set decode [eco_nearest_spare sg13g2_and2_1 $read_point]
set merge [eco_nearest_spare sg13g2_a21o_1 $read_point]
set open [eco_nearest_spare sg13g2_or2_1 $window_point]

source $::env(FASTROUTE_TCL)
global_route -start_incremental

# register: clear ? 0 : (write_select ? write_data : bit)
set bit [[$flop findITerm Q] getNet]
if {$bit eq "NULL"} {
    set bit [eco_new_net eco_ltf_alone]
    eco_connect $flop Q $bit
}
set held [eco_new_net eco_ltf_alone_held]
set next [eco_new_net eco_ltf_alone_next]
eco_connect $hold A0 $bit
eco_connect $hold A1 [eco_nearest_net write_data [eco_centre $hold]]
eco_connect $hold S [eco_nearest_net write_select [eco_centre $hold]]
eco_connect $hold X $held
eco_connect $clear A [eco_nearest_net reset [eco_centre $clear]]
eco_connect $clear B_N $held
eco_connect $clear Y $next
eco_connect $flop D $next

# read data bit 1: read_value or (address 0x008 and bit)
set selected [eco_new_net eco_ltf_alone_read_select]
set merged [eco_new_net eco_ltf_alone_read_value]
eco_connect $decode A [eco_nearest_net read_upper [eco_centre $decode]]
eco_connect $decode B [eco_nearest_net read_lower [eco_centre $decode]]
eco_connect $decode X $selected
eco_connect $merge A1 $selected
eco_connect $merge A2 $bit
eco_connect $merge B1 $read_value
eco_connect $merge X $merged
eco_connect $read_inst $read_pin $merged

# long field: window open or bit, through repeaters where the bit's net runs beyond reach
set source $flop
set source_net $bit
set repeaters {}
while {[eco_distance [eco_centre $source] [eco_centre $open]] > $::eco_reach} {
    set best ""
    foreach master {sg13g2_buf_4 sg13g2_buf_2} {
        foreach inst [$::eco_block getInsts] {
            if {![string match spare_* [$inst getName]] || [[$inst getMaster] getName] ne $master} continue
            if {![eco_unused $inst]} continue
            set near [eco_distance [eco_centre $source] [eco_centre $inst]]
            set far [eco_distance [eco_centre $inst] [eco_centre $open]]
            if {$near > $::eco_reach} continue
            if {$best eq "" || $far < $best_far} {
                set best $inst
                set best_far $far
            }
        }
        if {$best ne "" && $best_far <= $::eco_reach} break
    }
    if {$best eq "" || [llength $repeaters] >= 4} {
        utl::error FLW 248 "ECO: no spare buffer within reach carries the bit toward [$open getName]"
    }
    lappend ::eco_used $best
    set repeated [eco_new_net eco_ltf_alone_repeat[llength $repeaters]]
    eco_connect $best A $source_net
    eco_connect $best X $repeated
    lappend repeaters $best
    set source $best
    set source_net $repeated
}
set opened [eco_new_net eco_ltf_alone_window]
eco_connect $open A $window_open
eco_connect $open B $source_net
eco_connect $open X $opened
eco_connect $window_inst $window_pin $opened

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
puts $record "register [$flop getName] u_axi_regs.ltf_alone"
foreach inst $repeaters {
    puts $record "repeater [$inst getName]"
}
close $record

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
file copy -force $::env(RESULTS_DIR)/6_start.sdc $::env(RESULTS_DIR)/5_route.sdc
