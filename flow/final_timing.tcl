# Timing of the final database, in a session of its own
#
# The stock final report reads the constraints that the repair stage wrote
# before its extraction. Here the extraction (6_final.spef) is read first and
# then constraints/func.sdc as it is, as sign-off reads them, so that the
# port budgets count from the register that sign-off picks with the two
# corners of the flow loaded (flow/load_wires.tcl). scan_en stays at its
# functional value, as in sign-off's functional mode.

source [file dirname [info script]]/load_wires.tcl
load_with_wires 6_final.odb $::env(RESULTS_DIR)/6_final.spef
source [file dirname [info script]]/checks.tcl
stage_reports 6_final
port_hold final $::env(ECO_HOLD_SLACK_MARGIN)
