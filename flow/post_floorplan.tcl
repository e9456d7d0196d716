# After the floorplan's timing repair

source [file dirname [info script]]/checks.tcl

slvt_share floorplan 1

# From here on the flow lets scan_en switch, while sign-off holds it at 0.
free_scan_enable
