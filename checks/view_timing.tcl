# port timing of the routed block or of its timing model at one corner
foreach lib $::env(TIMING_LIBS) {
    read_liberty $lib
}
# Without the drive, both sides see the ideal input edge the model was written with.
if {!$::env(TIMING_DRIVEN)} {
    proc set_driving_cell {args} {}
}
if {$::env(TIMING_SIDE) eq "flat"} {
    read_db $::env(ODB)
    read_sdc $::env(TIMING_SDC)
    read_spef $::env(SPEF)
} else {
    read_liberty $::env(MODEL_LIB)
    read_verilog $::env(WRAPPER)
    link_design $::env(WRAPPER_TOP)
    read_sdc $::env(TIMING_SDC)
}
set_propagated_clock [all_clocks]

# worst path of each port bit, as a time from the clock edge at the clock pin
proc figure {kind path_end} {
    set points [get_property $path_end points]
    set slack [get_property $path_end slack]
    set clock [get_full_name [get_property $path_end endpoint_clock]]
    switch $kind {
        input_setup {
            # both clocks rise at zero, so setup captures at the endpoint clock's period
            set edge [get_property [get_clocks $clock] period]
            set value [expr {$edge - [get_property [lindex $points 0] arrival] - $slack}]
        }
        input_hold {
            set value [expr {[get_property [lindex $points 0] arrival] - $slack}]
        }
        default {
            set clock [get_full_name [get_property $path_end startpoint_clock]]
            set value [get_property [lindex $points end] arrival]
        }
    }
    return [format "%s %.4f %.4f" $clock $value $slack]
}

set skipped $::env(TIMING_SKIP)
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend skipped [get_full_name $source]
    }
}
set ports {}
foreach object [all_inputs] {
    if {[get_full_name $object] ni $skipped} {
        lappend ports $object input -from
    }
}
foreach object [all_outputs] {
    lappend ports $object output -to
}

set out [open $::env(TIMING_REPORT) w]
foreach {object direction side} $ports {
    set port [get_full_name $object]
    foreach kind [list ${direction}_setup ${direction}_hold] delay {max min} {
        set path_end [find_timing_paths $side $object -path_delay $delay]
        if {$path_end eq ""} {
            puts $out "$kind $port none"
        } else {
            puts $out "$kind $port [figure $kind $path_end]"
        }
    }
}
close $out
