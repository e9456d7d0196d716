# After detailed placement

source [file dirname [info script]]/checks.tcl

# Legal placement, macros included
check_placement -verbose

check_constraints placement

# Cells added since the grid was built get their supplies here.
global_connect
check_supply placement
slvt_share placement

# Timing at the slow corner
set paths $::env(REPORTS_DIR)/3_place_paths.rpt
report_checks -scenes slow -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -format full -fields {fanout capacitance slew} -digits 1 > $paths
report_checks -scenes slow -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -format end >> $paths

set summary $::env(REPORTS_DIR)/3_place_timing.rpt
report_worst_slack -max -digits 1 > $summary
report_tns -max -digits 1 >> $summary
report_worst_slack -min -digits 1 >> $summary
report_design_area >> $summary
set file [open $summary a]
puts $file "max slew violations [sta::max_slew_violation_count]"
puts $file "max capacitance violations [sta::max_capacitance_violation_count]"
close $file
puts [exec cat $summary]
