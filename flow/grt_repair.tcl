# Repair on the global routes, in a session of its own
#
# The stock global route stage routes without repair and writes its routes'
# estimate as SPEF (flow/grt_wires.tcl). This session reads that before the
# constraints, so that the port budgets count from the register that the
# routed clock arrives nearest the mean at, as sign-off picks it
# (flow/load_wires.tcl), then repairs as the stock stage does: design rules,
# then timing, each followed by detailed placement and an incremental route
# of the nets it changed.

source [file dirname [info script]]/load_wires.tcl
load_with_wires 5_1_1_grt_routes.odb $::env(RESULTS_DIR)/5_1_1_grt_routes.spef
source [file dirname [info script]]/checks.tcl
free_scan_enable

# Layers and adjustments of the global route, and its margins
source $::env(FASTROUTE_TCL)
source [file dirname [info script]]/pre_grt.tcl
set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
estimate_parasitics -global_routing

repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

estimate_parasitics -global_routing
repair_timing_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

# SLVT share, placement, supplies and constraints of the stage, and its
# reports (flow/post_grt.tcl)
source [file dirname [info script]]/post_grt.tcl
port_hold grt $::env(GRT_HOLD_SLACK_MARGIN)

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
