# After the global route, before its repair
#
# The stock global route session read the tree stage's constraints before
# any wire, so it routes only (SKIP_INCREMENTAL_REPAIR = 1) and writes the
# estimate of its routes as SPEF here. flow/grt_repair.tcl reads that before
# the constraints and repairs (flow/load_wires.tcl).

estimate_parasitics -global_routing -spef_file $::env(RESULTS_DIR)/5_1_1_grt_routes.spef
