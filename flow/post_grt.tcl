# After global routing and its repair

source [file dirname [info script]]/checks.tcl

# Repair may have sized cells to SLVT. LVT and SLVT twins share their
# footprint and pins, so swapping them back leaves the global routes valid.
slvt_share grt 1

check_placement -verbose
global_connect
check_supply grt
check_constraints grt

estimate_parasitics -global_routing
stage_reports 5_1_grt
