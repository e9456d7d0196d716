# After the final report

source [file dirname [info script]]/checks.tcl

check_placement -verbose
check_supply final
check_constraints final
slvt_share final
stage_reports 6_final
