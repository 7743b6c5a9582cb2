# hand-off constraints of one mode and corner, with the mean register arrival as numbers
lassign $argv sdc mode arrival_file output

set arrival_in [open $arrival_file]
foreach line [split [string trim [read $arrival_in]] \n] {
    lassign $line clock count late early
    set late_arrival($clock) $late
    set early_arrival($clock) $early
}
close $arrival_in

set lines {}
proc emit {command arguments} {
    set words [list $command]
    foreach argument $arguments {
        if {[string match {\[*\]} $argument]} {
            lappend words $argument
        } else {
            lappend words [list $argument]
        }
    }
    lappend ::lines [join $words]
}

# object queries stay as text
proc query {name args} {
    return "\[[list $name {*}[lmap argument $args {regsub -all {\s+} [string trim $argument] " "}]]\]"
}
foreach name {get_ports get_pins get_clocks all_inputs all_outputs all_clocks} {
    interp alias {} $name {} query $name
}

foreach command {create_clock create_generated_clock set_clock_uncertainty set_timing_derate set_case_analysis
                 set_driving_cell set_load set_max_delay set_false_path} {
    proc $command {args} "emit $command \$args"
}

# A budget from the mean arrival is pushed back by it on the launch side and taken off
# on the capture side: late for input -max and output -min, early for the others.
proc port_delay {command args} {
    set index [lsearch -exact $args -mean_of]
    if {$index < 0} {
        emit $command $args
        return
    }
    set clock [lindex $args $index+1]
    set args [lreplace $args $index $index+1]
    set max [lsearch -exact $args -max]
    set min [lsearch -exact $args -min]
    if {($max < 0) == ($min < 0)} {
        error "$command from the mean arrival of $clock needs exactly one of -max and -min"
    }
    set index [expr {$max >= 0 ? $max : $min}]
    set late [expr {($command eq "set_input_delay") == ($max >= 0)}]
    set arrival [expr {$late ? $::late_arrival($clock) : $::early_arrival($clock)}]
    set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
    set delay [format %.4f [expr {[lindex $args $index+1] + $sign * $arrival}]]
    emit $command [lreplace $args $index+1 $index+1 $delay]
}
proc set_input_delay {args} { port_delay set_input_delay {*}$args }
proc set_output_delay {args} { port_delay set_output_delay {*}$args }

# the sign-off command's procedures are replaced, not read
rename source tcl_source
proc source {path} {
    if {[file tail $path] eq "sdc.tcl" && [file tail [file dirname $path]] eq "signoff"} {
        proc ::at_mean_arrival {clock} { return [list -clock $clock -mean_of $clock] }
        return
    }
    uplevel #0 [list tcl_source $path]
}

set ::sdc_mode $mode
source $sdc

set out [open $output w]
puts $out "# $mode mode from [file tail $sdc], port budgets counted from the mean register clock arrival:"
foreach clock [lsort [array names late_arrival]] {
    puts $out "# $clock $late_arrival($clock) ns late, $early_arrival($clock) ns early"
}
puts $out [join $lines \n]
close $out
