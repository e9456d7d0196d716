# After repair_design in placement

source [file dirname [info script]]/checks.tcl

set_case_analysis 0 [get_ports test_mode]
estimate_parasitics -placement
slvt_share resize 1
