# Worst setup slack from the input ports and to the output ports
#
# Run through the flow's make run with PORT_SLACK_ODB set to a database. With
# PORT_SLACK_GUIDES (the route.guide of a global route) the wires are estimated
# from the global routes, and otherwise from placement. Timed at the slow corner
# in the functional mode.

set odb_file $::env(PORT_SLACK_ODB)
if {[info exists ::env(LAYER_PARASITICS_FILE)] && $::env(LAYER_PARASITICS_FILE) ne ""} {
  set rc_file $::env(LAYER_PARASITICS_FILE)
} else {
  set rc_file $::env(PLATFORM_DIR)/setRC.tcl
}
foreach file [list $odb_file constraints/func.sdc $rc_file] {
  if {![file readable $file]} {
    puts "FAIL  inputs: $file is missing"
    exit 1
  }
}

define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib_file $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib_file
  }
}
read_db $odb_file
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $rc_file

if {[info exists ::env(PORT_SLACK_GUIDES)]} {
  source $::env(FASTROUTE_TCL)
  read_guides $::env(PORT_SLACK_GUIDES)
  estimate_parasitics -global_routing
  set wires "global routes"
} else {
  estimate_parasitics -placement
  set wires "placement"
}

proc worst {args} {
  set best {}
  foreach path [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1000 -endpoint_path_count 1 {*}$args] {
    set slack [get_property $path slack]
    if {$best eq {} || $slack < [lindex $best 0]} {
      set best [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
  if {$best eq {}} {
    puts "FAIL  port slack: no path for $args"
    exit 1
  }
  return $best
}

lassign [worst -from [all_inputs -no_clocks] -corner slow] slack startpoint endpoint
puts [format "port slack: inputs %.1f ps at SS (%s to %s), wires from %s" $slack $startpoint $endpoint $wires]
lassign [worst -to [all_outputs] -corner slow] slack startpoint endpoint
puts [format "port slack: outputs %.1f ps at SS (%s to %s), wires from %s" $slack $startpoint $endpoint $wires]
