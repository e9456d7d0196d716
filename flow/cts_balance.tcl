# Clock balance after the tree, in a session of its own
#
# Reads the tree builder's database with the constraints, balances the
# cluster drivers (flow/clock_balance.tcl) and writes the balanced tree with
# its placement estimate as SPEF, so that flow/cts_repair.tcl can read the
# wires before the constraints (flow/load_wires.tcl). Reading the constraints
# again in the tree builder's session crashed the timer (signal 11 in
# delaysInvalidFromFanin), hence a session of its own. The balance reads
# clock arrivals only, so the register that the port budgets count from here
# does not matter.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_1_cts.odb 4_cts.sdc
set_dont_use $::env(DONT_USE_CELLS)
source [file dirname [info script]]/checks.tcl

set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
free_scan_enable
estimate_parasitics -placement

# Clock clusters balanced before the repair reads their arrivals
source [file dirname [info script]]/clock_balance.tcl

orfs_write_db $::env(RESULTS_DIR)/4_2_cts_balance.odb
estimate_parasitics -placement -spef_file $::env(RESULTS_DIR)/4_2_cts_balance.spef
