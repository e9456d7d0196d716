# Extraction for the repair on the routed database
#
# extract_parasitics drops the router's patches from the database in memory,
# so flow/eco.tcl, which routes again, only reads the SPEF written here.

source $::env(SCRIPTS_DIR)/load.tcl
# ECO_INPUT and ECO_SPEF name the database and the SPEF of the round
# (flow/eco.tcl, first lines).
load_design $::env(ECO_INPUT).odb 5_1_grt.sdc

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef [file join $::env(RESULTS_DIR) $::env(ECO_SPEF)]
