# after global placement: flops to the memory pins, the first read mux level between them,
# the scan chains again, then the port buffers to their pins and the reset port buffers
# The chains were stitched by location before the capture flops and mux gates moved, so that
# each moved flop was chained to neighbours south of the ring, and those links crossed the
# column gap and the east margin. They are stitched again from the new locations. The port
# buffers move last, since the first mux step moves buffers that follow a capture flop, and
# a scan_out buffer at the end of a chain of capture flops is one of them.
source [file join [file dirname [info script]] macro_flops.tcl]
source [file join [file dirname [info script]] first_mux.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] port_buffers.tcl]
source [file join [file dirname [info script]] reset_ports.tcl]
