# Before repair_design in placement

# Repair skips nets that case analysis holds constant, which would leave the
# test_mode net unbuffered across the die. It is freed for the repair alone.
unset_case_analysis [get_ports test_mode]
