# Before global routing

set ::env(SETUP_SLACK_MARGIN) $::env(GRT_SETUP_SLACK_MARGIN)
set ::env(HOLD_SLACK_MARGIN) $::env(GRT_HOLD_SLACK_MARGIN)

# No signal along the die edge, outside the core (reason in the script)
source [file dirname [info script]]/edge_strips.tcl
