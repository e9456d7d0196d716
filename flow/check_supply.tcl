# After the power grid is built

source [file dirname [info script]]/checks.tcl

check_supply "power grid" 1
