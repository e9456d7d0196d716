# Worst setup and hold slack from the input ports and to the output ports
#
# Run through the flow's make run with PORT_SLACK_ODB set to a database. With
# PORT_SLACK_SPEF the wires are those of that extraction; with PORT_SLACK_GUIDES
# (the route.guide of a global route) they are estimated from the global routes,
# and otherwise from placement. Setup is timed at the slow corner and hold at
# each corner of CORNERS, in the functional mode; setup at each corner too
# where slow is not loaded. Sign-off loads one corner a session, and the
# constraints pick their reference register for the corners loaded, so the
# Makefile times the final database one corner a session (SS, TT, FF). With PORT_HOLD_MARGIN_PS (the
# hold margin of the stage that wrote the database) a hold figure below it is
# marked "below the margin", and with PORT_HOLD_STOP=1 as well the script then
# fails, which the final stage uses to stop on its own reading.
# PORT_SLACK_SDC names the constraints (constraints/func.sdc by default); the
# constraints that a stage wrote give the port budgets as that stage's repair
# saw them, with the reference register that it picked.

set odb_file $::env(PORT_SLACK_ODB)
if {[info exists ::env(LAYER_PARASITICS_FILE)] && $::env(LAYER_PARASITICS_FILE) ne ""} {
  set rc_file $::env(LAYER_PARASITICS_FILE)
} else {
  set rc_file $::env(PLATFORM_DIR)/setRC.tcl
}
set sdc_file constraints/func.sdc
if {[info exists ::env(PORT_SLACK_SDC)] && $::env(PORT_SLACK_SDC) ne ""} {
  set sdc_file $::env(PORT_SLACK_SDC)
}
foreach file [list $odb_file $sdc_file $rc_file] {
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
source $rc_file

# The constraints pick the register nearest the mean clock arrival as the
# reference of the port budgets when they are read. With an extraction they are
# read after it, as sign-off reads them. The estimates need the timing graph,
# and the timer crashes on the constraints once that exists (signal 11 in
# delaysInvalidFromFanin), so there the constraints come first and the
# reference is picked without wires, as in the flow's own stage sessions.
set ::clock_tree_built 1
# PORT_SLACK_ORDER=sdc_first reads the constraints before the extraction, as
# the flow's stage sessions did up to release 1.1, to show what the order
# moves.
set sdc_first [expr {[info exists ::env(PORT_SLACK_ORDER)] && $::env(PORT_SLACK_ORDER) eq "sdc_first"}]
if {![info exists ::env(PORT_SLACK_SPEF)] || $sdc_first} {
  read_sdc $sdc_file
}

if {[info exists ::env(PORT_SLACK_SPEF)]} {
  if {![file readable $::env(PORT_SLACK_SPEF)]} {
    puts "FAIL  inputs: $::env(PORT_SLACK_SPEF) is missing"
    exit 1
  }
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(PORT_SLACK_SPEF)
  }
  if {!$sdc_first} {
    read_sdc $sdc_file
  }
  set wires "extraction ([file tail $::env(PORT_SLACK_SPEF)]), constraints read [expr {$sdc_first ? {before} : {after}} ] it"
} elseif {[info exists ::env(PORT_SLACK_GUIDES)]} {
  source $::env(FASTROUTE_TCL)
  if {[grt::have_routes]} {
    # The routes stored with the database include the nets that the stage's
    # own repair added after it wrote its guides.
    set wires "global routes stored in the database"
  } else {
    read_guides $::env(PORT_SLACK_GUIDES)
    set wires "global routes from [file tail $::env(PORT_SLACK_GUIDES)]"
  }
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
  set wires "placement"
}

proc worst {delay args} {
  set best {}
  foreach path [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1000 -endpoint_path_count 1 {*}$args] {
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

puts "constraints: $sdc_file, corners loaded: $::env(CORNERS), wires from $wires"
foreach {name reference} [array get ::clock_arrival::chosen] {
  puts "reference register: $name"
}
set setup_corners [expr {"slow" in $::env(CORNERS) ? "slow" : $::env(CORNERS)}]
foreach corner $setup_corners {
  lassign [worst max -from [all_inputs -no_clocks] -corner $corner] slack startpoint endpoint
  puts [format "port slack: inputs %.1f ps at %s (%s to %s)" $slack $corner $startpoint $endpoint]
  lassign [worst max -to [all_outputs] -corner $corner] slack startpoint endpoint
  puts [format "port slack: outputs %.1f ps at %s (%s to %s)" $slack $corner $startpoint $endpoint]
}
set margin {}
if {[info exists ::env(PORT_HOLD_MARGIN_PS)] && $::env(PORT_HOLD_MARGIN_PS) ne ""} {
  set margin $::env(PORT_HOLD_MARGIN_PS)
}
set below 0
foreach corner $::env(CORNERS) {
  foreach {side selection} [list inputs [list -from [all_inputs -no_clocks]] outputs [list -to [all_outputs]]] {
    lassign [worst min {*}$selection -corner $corner] slack startpoint endpoint
    set note ""
    if {$margin ne {} && $slack < $margin} {
      set note ", below the margin of $margin ps"
      incr below
    }
    puts [format "port hold: %s %.1f ps at %s (%s to %s)%s" $side $slack $corner $startpoint $endpoint $note]
  }
}
if {[info exists ::env(PORT_HOLD_STOP)] && $::env(PORT_HOLD_STOP) eq "1"} {
  if {$margin eq {}} {
    puts "FAIL  port hold: PORT_HOLD_STOP needs PORT_HOLD_MARGIN_PS"
    exit 1
  }
  if {$below} {
    puts "FAIL  port hold: $below readings below the margin of $margin ps"
    exit 1
  }
  puts "PASS  port hold: every reading at or above the margin of $margin ps"
}
