# After clock tree synthesis

# Leaf buffers in local groups
source [file join [file dirname [info script]] clock_leaves.tcl]
group_leaf_buffers $::clock_root_net
global_connect
