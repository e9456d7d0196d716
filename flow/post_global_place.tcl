# After global placement

source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] port_cells.tcl]
