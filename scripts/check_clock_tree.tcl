# Insertion delay and skew of clk over every sink, at the slow and fast corners

set clock_name clk
set limit(insertion) 350.0
set limit(skew) 80.0
set aim(insertion) 320.0
set aim(skew) 60.0
set worst_count 5

# Macro clock pins and how many of each macro the design holds
set macro_clock_pins {
  fakeram_256x64 {clk}
  fakeregfile_128x64 {rclk wclk}
  fakeram7_64x256 {clk}
}
set macro_counts {fakeram_256x64 14 fakeregfile_128x64 8 fakeram7_64x256 2}

set ::failures 0
proc fail {check message} {
  incr ::failures
  puts "FAIL  $check: $message"
}

# Overrides
# The limits can be lowered by the environment to tighten the check, never raised.
foreach {figure variable} {insertion CLOCK_TREE_MAX_INSERTION_PS skew CLOCK_TREE_MAX_SKEW_PS} {
  if {![info exists ::env($variable)]} continue
  if {![string is double -strict $::env($variable)] || $::env($variable) > $limit($figure)} {
    puts "FAIL  inputs: $variable is $::env($variable), not a number up to $limit($figure)"
    exit 1
  }
  set limit($figure) $::env($variable)
}
if {[info exists ::env(CLOCK_TREE_MACROS)]} {
  set macro_counts $::env(CLOCK_TREE_MACROS)
}

# Inputs
if {[info exists ::env(CLOCK_TREE_ODB)]} {
  set odb_file $::env(CLOCK_TREE_ODB)
} elseif {[info exists ::env(RESULTS_DIR)]} {
  set odb_file $::env(RESULTS_DIR)/4_cts.odb
} else {
  puts "FAIL  inputs: neither CLOCK_TREE_ODB nor RESULTS_DIR is set"
  exit 1
}
set sdc_file constraints/func.sdc
if {[info exists ::env(CLOCK_TREE_SDC)]} {
  set sdc_file $::env(CLOCK_TREE_SDC)
}
foreach file [list $odb_file $sdc_file] {
  if {![file readable $file]} {
    puts "FAIL  inputs: $file is missing"
    exit 1
  }
}
if {![info exists ::env(CORNERS)] || "slow" ni $::env(CORNERS) || "fast" ni $::env(CORNERS)} {
  puts "FAIL  inputs: CORNERS must name slow and fast (run through the flow's make run)"
  exit 1
}
puts "Database: $odb_file"
puts "Constraints: $sdc_file"

# Libraries by corner
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib_file $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib_file
  }
}
read_db $odb_file
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
if {[llength [get_clocks -quiet $clock_name]] != 1} {
  puts "FAIL  inputs: the constraints define no clock $clock_name"
  exit 1
}

# Parasitics
# A routed database is extracted with the platform's rules. Before routing the
# wires are estimated from placement with the flow's own layer RC.
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  if {![info exists ::env(RCX_RULES)] || ![file readable $::env(RCX_RULES)]} {
    puts "FAIL  inputs: the database is routed but RCX_RULES is not readable"
    exit 1
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef_channel [file tempfile spef_file clock_tree.spef]
  close $spef_channel
  write_spef $spef_file
  read_spef $spef_file
  file delete $spef_file
  puts "Parasitics: extracted ($::env(RCX_RULES))"
} else {
  if {[info exists ::env(LAYER_PARASITICS_FILE)] && $::env(LAYER_PARASITICS_FILE) ne ""} {
    set rc_file $::env(LAYER_PARASITICS_FILE)
  } else {
    set rc_file $::env(PLATFORM_DIR)/setRC.tcl
  }
  source $rc_file
  estimate_parasitics -placement
  puts "Parasitics: estimated from placement ($rc_file)"
}
sta::find_timing_cmd 1

# Macro clock pins
set macro_sinks {}
set found_macros [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict incr found_macros [[$inst getMaster] getName]
  }
}
dict for {master count} $found_macros {
  if {![dict exists $macro_clock_pins $master]} {
    fail sinks "$count instances of $master, a macro whose clock pins this check does not know"
    continue
  }
  foreach cell [get_cells -quiet -hierarchical -filter "ref_name == $master" *] {
    foreach pin_name [dict get $macro_clock_pins $master] {
      set pin [sta::Instance_find_pin $cell $pin_name]
      if {$pin eq "NULL" || [$pin net] eq "NULL"} {
        fail sinks "[get_full_name $cell]/$pin_name is not connected"
        continue
      }
      lappend macro_sinks [list $pin [get_full_name $pin] $master]
    }
  }
}
set expected_macros 0
foreach {master expected} $macro_counts {
  set count [expr {[dict exists $found_macros $master] ? [dict get $found_macros $master] : 0}]
  incr expected_macros $expected
  if {$count != $expected} {
    fail sinks "$count instances of $master, expected $expected"
  }
}
if {$expected_macros == 0 || [dict size $found_macros] == 0} {
  fail sinks "no macros expected or found"
}

# Register clock pins
# Clock gates pass the clock on and are not leaves, so they are left out, and
# so are the spare flops, whose clock pins a tie cell holds.
set register_sinks {}
set other_domains [dict create]
set tied_clocks 0
foreach pin [all_registers -clock_pins] {
  set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
  if {[$master isBlock] || [$master findMTerm GCLK] ne "NULL"} continue
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  set net [[sta::sta_to_db_pin $pin] getNet]
  set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
  if {$clock_name in $clocks} {
    lappend register_sinks [list $pin [get_full_name $pin] register]
  } elseif {[llength $clocks] > 0} {
    dict incr other_domains [join $clocks ,]
  } elseif {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
    incr tied_clocks
  } else {
    fail sinks "register pin [get_full_name $pin] has no clock"
  }
}
if {[llength $register_sinks] == 0} {
  fail sinks "no register is clocked by $clock_name"
}

# Late arrival of the rising edge at every sink, by corner
# Each sink's arrival is read from the timer's paths at its pin, one path for
# each corner. The arrivals carry the late derate of the constraints.
proc sink_arrivals {pin clock_name} {
  set arrivals [dict create]
  foreach vertex [$pin vertices] {
    set iterator [$vertex path_iterator rise max]
    while {[$iterator has_next]} {
      set path [$iterator next]
      lassign [$path tag] index corner transition clock edge
      if {$clock eq $clock_name && $edge eq "^"} {
        dict set arrivals $corner [expr {[$path arrival] * 1e12}]
      }
    }
    $iterator finish
  }
  return $arrivals
}

set sinks [concat $macro_sinks $register_sinks]
foreach corner $::env(CORNERS) {
  set table($corner) {}
}
set unreached 0
foreach sink $sinks {
  lassign $sink pin name kind
  set arrivals [sink_arrivals $pin $clock_name]
  foreach corner $::env(CORNERS) {
    if {![dict exists $arrivals $corner]} {
      incr unreached
      if {$unreached <= $worst_count} {
        fail sinks "$name has no arrival of $clock_name at the $corner corner"
      }
      continue
    }
    lappend table($corner) [list $name $kind [dict get $arrivals $corner]]
  }
}
if {$unreached > $worst_count} {
  fail sinks "$unreached sink arrivals in all are missing"
}

# Figures
set macro_count [llength $macro_sinks]
set register_count [llength $register_sinks]
puts "Sinks of $clock_name: $macro_count macro clock pins, $register_count registers"
dict for {master count} $found_macros {
  set pins [expr {[dict exists $macro_clock_pins $master] ? [dict get $macro_clock_pins $master] : {}}]
  puts "  $master: $count instances, pins $pins"
}
dict for {clocks count} $other_domains {
  puts "  not counted: $count registers on $clocks"
}
if {$tied_clocks} {
  puts "  not counted: $tied_clocks registers with a tied clock pin (spare flops)"
}
puts ""
puts [format "%-8s %10s %10s %10s %14s %14s" corner "min (ps)" "max (ps)" "skew (ps)" "macro min" "macro max"]
foreach corner $::env(CORNERS) {
  set rows [lsort -real -index 2 $table($corner)]
  if {[llength $rows] == 0} {
    fail figures "no sink arrivals at the $corner corner"
    continue
  }
  set earliest [lindex $rows 0 2]
  set latest [lindex $rows end 2]
  set macro_arrivals {}
  foreach row $rows {
    if {[lindex $row 1] ne "register"} {
      lappend macro_arrivals [lindex $row 2]
    }
  }
  set macro_min none
  set macro_max none
  if {[llength $macro_arrivals] > 0} {
    set macro_min [format %.1f [tcl::mathfunc::min {*}$macro_arrivals]]
    set macro_max [format %.1f [tcl::mathfunc::max {*}$macro_arrivals]]
  }
  set insertion($corner) $latest
  set skew($corner) [expr {$latest - $earliest}]
  puts [format "%-8s %10.1f %10.1f %10.1f %14s %14s" $corner $earliest $latest $skew($corner) \
    $macro_min $macro_max]
  set worst($corner) $rows
}

foreach corner $::env(CORNERS) {
  if {![info exists worst($corner)]} continue
  set rows $worst($corner)
  puts ""
  puts "Latest sinks, $corner:"
  foreach row [lreverse [lrange $rows end-[expr {$worst_count - 1}] end]] {
    puts [format "  %8.1f  %-18s %s" [lindex $row 2] [lindex $row 1] [lindex $row 0]]
  }
  puts "Earliest sinks, $corner:"
  foreach row [lrange $rows 0 [expr {$worst_count - 1}]] {
    puts [format "  %8.1f  %-18s %s" [lindex $row 2] [lindex $row 1] [lindex $row 0]]
  }
}
puts ""

# Macros against their feeders
# A macro clocked after the registers that feed it takes hold buffers at its
# inputs. The feeders are the clock pins that start a path to a data input of
# the macro, and their mean and earliest arrival at SS are printed beside the
# macro's own, with no limit.
set macro_clocks [dict create]
foreach sink $macro_sinks {
  lassign $sink pin name master
  set arrivals [sink_arrivals $pin $clock_name]
  if {[dict exists $arrivals slow]} {
    dict lappend macro_clocks [get_full_name [$pin instance]] [dict get $arrivals slow]
  }
}
puts "Macros against their feeders, slow (ps):"
puts [format "  %-50s %8s %8s %8s %8s" macro clock feeders mean earliest]
set later 0
set latest_lag ""
dict for {macro clocks} $macro_clocks {
  set clock [expr {[tcl::mathop::+ {*}$clocks] / [llength $clocks]}]
  set inputs {}
  foreach pin [get_pins -of_objects [get_cells $macro] -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] ni {clk rclk wclk} && [$pin net] ne "NULL"} {
      lappend inputs $pin
    }
  }
  set feeders {}
  if {[llength $inputs]} {
    foreach start [get_fanin -to $inputs -startpoints_only -flat] {
      if {[get_property $start direction] ne "input"} continue
      set arrivals [sink_arrivals $start $clock_name]
      if {[dict exists $arrivals slow]} {
        lappend feeders [dict get $arrivals slow]
      }
    }
  }
  if {[llength $feeders] == 0} {
    puts [format "  %-50s %8.1f %8d" $macro $clock 0]
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$feeders] / [llength $feeders]}]
  puts [format "  %-50s %8.1f %8d %8.1f %8.1f" $macro $clock [llength $feeders] $mean \
    [tcl::mathfunc::min {*}$feeders]]
  if {$clock > $mean} {
    incr later
  }
  if {$latest_lag eq "" || $clock - $mean > $latest_lag} {
    set latest_lag [expr {$clock - $mean}]
  }
}
if {$latest_lag ne ""} {
  puts [format "  %d of %d macros clocked after the mean of their feeders, the latest by %+.1f ps" \
    $later [dict size $macro_clocks] $latest_lag]
}
puts ""

# Limits
foreach corner $::env(CORNERS) {
  if {![info exists insertion($corner)]} continue
  foreach figure {insertion skew} {
    set value [set ${figure}($corner)]
    if {$value > $limit($figure)} {
      fail $figure [format "%.1f ps at the %s corner, over %.0f ps" $value $corner $limit($figure)]
    } elseif {$value > $aim($figure)} {
      puts [format "NOTE  %s: %.1f ps at the %s corner, within %.0f but over the aim of %.0f" \
        $figure $value $corner $limit($figure) $aim($figure)]
    }
  }
}

if {$::failures > 0} {
  puts "Clock tree check: $::failures failures"
  exit 1
}
set worst_insertion [tcl::mathfunc::max {*}[lmap corner $::env(CORNERS) {set insertion($corner)}]]
set worst_skew [tcl::mathfunc::max {*}[lmap corner $::env(CORNERS) {set skew($corner)}]]
puts [format "PASS  clock tree: %d sinks, insertion %.1f ps and skew %.1f ps at worst, within %.0f and %.0f" \
  [llength $sinks] $worst_insertion $worst_skew $limit(insertion) $limit(skew)]
exit 0
