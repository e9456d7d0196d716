# After the final report

source [file dirname [info script]]/checks.tcl

check_placement -verbose
check_supply final
check_constraints final
slvt_share final
# The reports of the final database come from flow/final_timing.tcl, which
# reads the extraction before the constraints, as sign-off does.
