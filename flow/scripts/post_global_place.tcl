# after global placement: flops to the memory pins, the first read mux level between them,
# then the reset port buffers
source [file join [file dirname [info script]] macro_flops.tcl]
source [file join [file dirname [info script]] first_mux.tcl]
source [file join [file dirname [info script]] reset_ports.tcl]
