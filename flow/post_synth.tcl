# After the netlist and the constraints are read

set here [file dirname [info script]]
source $here/checks.tcl

check_constraints synthesis

source $here/scan_swap.tcl
