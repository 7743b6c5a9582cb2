# after the first global placement: spare clusters, then the scan chains by location
source [file join [file dirname [info script]] spares.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
