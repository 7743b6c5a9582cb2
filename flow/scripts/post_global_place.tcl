# after global placement: flops to the memory pins, the first read mux level between them,
# the scan chains again, then the reset port buffers
# The chains were stitched by location before the capture flops and mux gates moved, so that
# each moved flop was chained to neighbours south of the ring, and those links crossed the
# column gap and the east margin. They are stitched again from the new locations.
source [file join [file dirname [info script]] macro_flops.tcl]
source [file join [file dirname [info script]] first_mux.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] reset_ports.tcl]
