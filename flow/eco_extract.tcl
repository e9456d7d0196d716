# Extraction for the repair on the routed database, in a session of its own
#
# extract_parasitics drops the router's patches from the database in memory,
# so flow/eco.tcl, which routes again, must not extract. This session reads the
# routed and filled database, extracts it and writes 5_4_eco.spef. Not in the
# flow yet (see flow/eco.tcl).

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef [file join $::env(RESULTS_DIR) 5_4_eco.spef]
