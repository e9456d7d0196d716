# Timing repair with the clock tree, in a session of its own
#
# Starts from the balanced tree of flow/cts_balance.tcl, with its placement
# estimate read before the constraints, so that the register that the port
# budgets count from is picked with the clock wires, as sign-off picks it
# (flow/load_wires.tcl). Reading the constraints puts the case analysis back
# on scan_en, so it is freed again as in the floorplan.

source [file dirname [info script]]/load_wires.tcl
load_with_wires 4_2_cts_balance.odb $::env(RESULTS_DIR)/4_2_cts_balance.spef
source [file dirname [info script]]/checks.tcl
free_scan_enable
estimate_parasitics -placement

# Timing repair
set ::env(SETUP_SLACK_MARGIN) $::env(CTS_SETUP_SLACK_MARGIN)
set ::env(HOLD_SLACK_MARGIN) $::env(CTS_HOLD_SLACK_MARGIN)
repair_timing_helper

# Planned fanout and driver sizes on the near-critical nets
# Before the repair the clock gates' enables are 340 ps short, so the
# window of the near-critical nets is taken from the repaired design, and
# the repair then runs again on the changed nets.
source [file dirname [info script]]/critical_nets.tcl
planned_fanout
size_drivers
estimate_parasitics -placement
repair_timing_helper
slvt_share cts 1

# Legal placement
set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement

# Hold once more on the legal placement
# Legalizing the repair's cells moved hold endpoints by up to 2.5 ps, which
# left 49 input ports under the 10 ps margin at FF on a repeat of runs/055's
# tree. A hold-only pass and a second legalization, which moves only the
# cells it adds, take them back up.
estimate_parasitics -placement
repair_timing_helper -hold
detailed_placement
check_placement -verbose
global_connect
check_supply cts
check_constraints cts

orfs_write_db $::env(RESULTS_DIR)/4_cts.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_cts.sdc

estimate_parasitics -placement
stage_reports 4_cts
port_hold cts $::env(CTS_HOLD_SLACK_MARGIN)
