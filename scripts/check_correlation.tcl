# Estimated against extracted parasitics on the final database

set layer_tolerance 0.05
set path_tolerance 0.05
set wns_tolerance_ps 25.0
set path_count 200
set first_level 1
set last_level 7

set ::failures 0
proc fail {check message} {
  incr ::failures
  puts "FAIL  $check: $message"
}

# Inputs
if {[info exists ::env(CORRELATION_ODB)]} {
  set odb_file $::env(CORRELATION_ODB)
} elseif {[info exists ::env(RESULTS_DIR)]} {
  set odb_file $::env(RESULTS_DIR)/6_final.odb
} else {
  puts "FAIL  inputs: neither CORRELATION_ODB nor RESULTS_DIR is set"
  exit 1
}
set sdc_file constraints/func.sdc
if {[info exists ::env(CORRELATION_SDC)]} {
  set sdc_file $::env(CORRELATION_SDC)
}
if {[info exists ::env(CORRELATION_TABLE)]} {
  set table_file $::env(CORRELATION_TABLE)
} elseif {[info exists ::env(REPORTS_DIR)]} {
  set table_file $::env(REPORTS_DIR)/correlation.txt
} else {
  puts "FAIL  inputs: neither CORRELATION_TABLE nor REPORTS_DIR is set"
  exit 1
}
if {![info exists ::env(CORNERS)] || "slow" ni $::env(CORNERS) || "fast" ni $::env(CORNERS)} {
  puts "FAIL  inputs: CORNERS must name slow and fast (run through the flow's make run)"
  exit 1
}
if {[info exists ::env(LAYER_PARASITICS_FILE)] && $::env(LAYER_PARASITICS_FILE) ne ""} {
  set rc_file $::env(LAYER_PARASITICS_FILE)
} else {
  set rc_file $::env(PLATFORM_DIR)/setRC.tcl
}
if {[info exists ::env(FASTROUTE_TCL)] && $::env(FASTROUTE_TCL) ne ""} {
  set route_file $::env(FASTROUTE_TCL)
} else {
  set route_file $::env(PLATFORM_DIR)/fastroute.tcl
}
foreach file [list $odb_file $sdc_file $rc_file $route_file $::env(RCX_RULES)] {
  if {![file readable $file]} {
    puts "FAIL  inputs: $file is missing"
    exit 1
  }
}

# Sign-off WNS
# A number given in the environment wins. Otherwise the functional mode's
# figures of the sign-off report are used, or its overall figure without them.
set signoff_wns {}
set signoff_source {}
if {[info exists ::env(CORRELATION_SIGNOFF_WNS_NS)]} {
  if {[string is double -strict $::env(CORRELATION_SIGNOFF_WNS_NS)]} {
    set signoff_wns [expr {$::env(CORRELATION_SIGNOFF_WNS_NS) * 1000.0}]
    set signoff_source "CORRELATION_SIGNOFF_WNS_NS"
  }
} else {
  set report_file build/signoff/lookup_engine/report.json
  if {[info exists ::env(CORRELATION_SIGNOFF_REPORT)]} {
    set report_file $::env(CORRELATION_SIGNOFF_REPORT)
  }
  set reader {
import json, sys
figures = json.load(open(sys.argv[1])).get("figures", {})
functional = [value for key, value in figures.items()
              if key.startswith("setup_slack_func_") and key.endswith("_ns")]
if functional:
    print(min(functional), "functional mode")
elif "setup_slack_ns" in figures:
    print(figures["setup_slack_ns"], "all modes")
}
  if {[file readable $report_file] && ![catch {exec python3 -c $reader $report_file} answer]
      && [llength $answer] > 0 && [string is double -strict [lindex $answer 0]]} {
    set signoff_wns [expr {[lindex $answer 0] * 1000.0}]
    set signoff_source "$report_file, [lrange $answer 1 end]"
  } else {
    set signoff_source $report_file
  }
}
if {$signoff_wns eq {}} {
  fail wns "no sign-off WNS could be read from $signoff_source"
}

puts "Database: $odb_file"
puts "Constraints: $sdc_file"
puts "Layer RC: $rc_file"

# Libraries by corner
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib_file $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib_file
  }
}
read_db $odb_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Estimate
# The global routes that the flow stored in the database are timed with the
# layer RC that the flow uses. A database without them is routed globally
# again, which leaves its wires alone.
source $rc_file
if {[grt::have_routes]} {
  set estimate_source "the stored global routes"
} else {
  source $route_file
  global_route
  set estimate_source "a new global route"
}
estimate_parasitics -global_routing
set estimated_wns [worst_slack -max]

# Launch clock arrival of a path, read from the path at the startpoint's clock
# pin that has the same corner, clock and edge
proc launch_delay {path_end} {
  set path [$path_end path]
  set start [$path start_path]
  set pins [$path pins]
  set start_index [lsearch -exact $pins [$start pin]]
  set launch [lindex $pins [expr {$start_index + 1}]]
  if {$launch eq "" || [$launch instance] ne [[$start pin] instance]} {
    return [list [$start pin] [$start arrival]]
  }
  lassign [$start tag] index corner transition clock edge
  foreach vertex [$launch vertices] {
    foreach rise_fall {rise fall} {
      set iterator [$vertex path_iterator $rise_fall max]
      while {[$iterator has_next]} {
        set candidate [$iterator next]
        lassign [$candidate tag] candidate_index candidate_corner candidate_transition candidate_clock \
          candidate_edge
        if {$candidate_corner eq $corner && $candidate_clock eq $clock && $candidate_edge eq $edge
            && [string index $candidate_transition 0] eq $edge} {
          $iterator finish
          return [list $launch [$candidate arrival]]
        }
      }
      $iterator finish
    }
  }
  return {}
}

proc describe {path_end} {
  set path [$path_end path]
  set launch [launch_delay $path_end]
  if {$launch eq {}} {
    return {}
  }
  lassign $launch start_pin start_arrival
  set corner [lindex [[$path start_path] tag] 1]
  set delay [expr {([$path_end data_arrival_time] - $start_arrival) * 1e12}]
  set through [lrange [lreverse [$path pins]] 0 end]
  set through [lrange $through [expr {[lsearch -exact $through $start_pin] + 1}] end-1]
  return [list $start_pin [$path_end pin] $through $corner [$path_end end_transition] $delay \
    [expr {[$path_end slack] * 1e12}]]
}

set worst [find_timing_paths -path_delay max -group_path_count $path_count -endpoint_path_count 1 \
  -sort_by_slack]
set estimated_paths {}
foreach path_end [lrange $worst 0 [expr {$path_count - 1}]] {
  set described [describe $path_end]
  if {$described eq {}} {
    fail paths "no launch clock arrival for the path to [get_full_name [$path_end pin]]"
    continue
  }
  lappend estimated_paths $described
}
if {[llength $estimated_paths] == 0} {
  fail paths "the estimate gives no setup paths"
}

# Listed endpoints
# CORRELATION_ENDPOINTS names a file of endpoint pins, one a line, whose worst
# setup path at SS is compared as well and shown apart, to follow endpoints
# from one run to the next. They do not enter the check.
set listed {}
if {[info exists ::env(CORRELATION_ENDPOINTS)]} {
  set channel [open $::env(CORRELATION_ENDPOINTS)]
  set names [split [string trim [read $channel]] \n]
  close $channel
  foreach name $names {
    set pin [sta::find_pin $name]
    set described {}
    if {$pin ne "NULL" && $pin ne ""} {
      set found [find_timing_paths -path_delay max -scenes slow -to $pin]
      if {[llength $found]} {
        set described [describe [lindex $found 0]]
      }
    }
    lappend listed [list $name $described]
  }
}

# Extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef_channel [file tempfile spef_file correlation.spef]
close $spef_channel
write_spef $spef_file
read_spef $spef_file
file delete $spef_file
set extracted_wns [worst_slack -max]

# The same paths, extracted
set path_rows {}
set path_misses 0
set path_errors {}
foreach path $estimated_paths {
  lassign $path start_pin end_pin through corner end_transition estimated_delay estimated_slack
  set options [list -path_delay max -scenes $corner -from $start_pin]
  foreach pin $through {
    lappend options -through $pin
  }
  lappend options [expr {$end_transition eq "^" ? "-rise_to" : "-fall_to"}] $end_pin
  set found [find_timing_paths {*}$options]
  set described [expr {[llength $found] ? [describe [lindex $found 0]] : {}}]
  if {$described eq {}} {
    fail paths "the path to [get_full_name $end_pin] at the $corner corner is gone after extraction"
    continue
  }
  set extracted_delay [lindex $described 5]
  set error [expr {($estimated_delay - $extracted_delay) / $extracted_delay}]
  lappend path_errors $error
  if {abs($error) > $path_tolerance} {
    incr path_misses
  }
  lappend path_rows [list [get_full_name $end_pin] $corner $estimated_delay $extracted_delay $error \
    $estimated_slack [lindex $described 6]]
}

set listed_rows {}
foreach entry $listed {
  lassign $entry name path
  if {$path eq {}} {
    lappend listed_rows [list $name {} {}]
    continue
  }
  lassign $path start_pin end_pin through corner end_transition estimated_delay estimated_slack
  set options [list -path_delay max -scenes $corner -from $start_pin]
  foreach pin $through {
    lappend options -through $pin
  }
  lappend options [expr {$end_transition eq "^" ? "-rise_to" : "-fall_to"}] $end_pin
  set found [find_timing_paths {*}$options]
  set described [expr {[llength $found] ? [describe [lindex $found 0]] : {}}]
  lappend listed_rows [list $name $estimated_delay [expr {$described eq {} ? {} : [lindex $described 5]}]]
}

# Wire capacitance by layer
# A second extraction without merging gives every resistor one wire segment, so
# each layer's share of a net's capacitance is known.
extract_parasitics -ext_model_file $::env(RCX_RULES) -no_merge_via_res -max_res 0.001
set layers {}
foreach layer [$tech getLayers] {
  set level [$layer getRoutingLevel]
  if {$level >= $first_level && $level <= $last_level} {
    lappend layers [$layer getName]
    set layer_length([$layer getName]) 0.0
    set layer_extracted([$layer getName]) 0.0
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND ANALOG}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach rseg [$net getRSegs] {
    set shape [$wire getShape [$rseg getShapeId]]
    if {[$shape isVia]} continue
    set name [[$shape getTechLayer] getName]
    if {$name ni $layers} continue
    set layer_length($name) [expr {$layer_length($name) + double([$shape getLength]) / $dbu}]
    set layer_extracted($name) [expr {$layer_extracted($name) + [$rseg getCapacitance 0 1.0]}]
  }
}
set scene [sta::find_scene [lindex $::env(CORNERS) 0]]
set layer_rows {}
foreach name $layers {
  set unit [expr {[est::layer_capacitance [$tech findLayer $name] $scene] * 1e9}]
  set estimated [expr {$unit * $layer_length($name)}]
  if {$layer_extracted($name) == 0 && $estimated == 0} {
    lappend layer_rows [list $name $layer_length($name) 0.0 0.0 {}]
    continue
  }
  if {$layer_extracted($name) == 0} {
    fail layers "$name has an estimate of [format %.1f $estimated] fF and no extracted capacitance"
    lappend layer_rows [list $name $layer_length($name) $estimated 0.0 {}]
    continue
  }
  set error [expr {($estimated - $layer_extracted($name)) / $layer_extracted($name)}]
  if {abs($error) > $layer_tolerance} {
    fail layers [format "%s estimate %.1f fF against %.1f fF extracted (%+.1f%%)" $name $estimated \
      $layer_extracted($name) [expr {100 * $error}]]
  }
  lappend layer_rows [list $name $layer_length($name) $estimated $layer_extracted($name) $error]
}

# Paths and WNS
if {$path_misses > 0} {
  fail paths "$path_misses of [llength $path_rows] paths differ by more than [expr {100 * $path_tolerance}]%"
}
if {[llength $estimated_paths] > 0 && [llength $path_rows] < [llength $estimated_paths]} {
  fail paths "[expr {[llength $estimated_paths] - [llength $path_rows]}] paths could not be compared"
}
if {[llength $estimated_paths] < $path_count} {
  fail paths "only [llength $estimated_paths] setup paths, not $path_count"
}
if {$signoff_wns ne {} && abs($estimated_wns - $signoff_wns) > $wns_tolerance_ps} {
  fail wns [format "estimated WNS %.1f ps against %.1f ps at sign-off" $estimated_wns $signoff_wns]
}

# Table
set lines {}
lappend lines "Correlation of $odb_file"
lappend lines "Estimate: $estimate_source with $rc_file. Extraction: [file tail $::env(RCX_RULES)]."
lappend lines ""
lappend lines [format "%-6s %12s %14s %14s %8s" layer "wire (um)" "estimate (fF)" "extracted (fF)" "error"]
foreach row $layer_rows {
  lassign $row name wire estimated extracted error
  set shown [expr {$error eq {} ? "none" : [format "%+.1f%%" [expr {100 * $error}]]}]
  lappend lines [format "%-6s %12.1f %14.1f %14.1f %8s" $name $wire $estimated $extracted $shown]
}
lappend lines ""
if {[llength $path_errors] > 0} {
  set sorted [lsort -real [lmap error $path_errors {expr {abs($error)}}]]
  set mean [expr {[tcl::mathop::+ {*}$path_errors] / [llength $path_errors]}]
  lappend lines [format "Worst %d setup paths: mean error %+.2f%%, largest %.2f%%, %d over %.0f%%" \
    [llength $path_errors] [expr {100 * $mean}] [expr {100 * [lindex $sorted end]}] $path_misses \
    [expr {100 * $path_tolerance}]]
  lappend lines [format "  %-50s %-6s %12s %12s %8s" endpoint corner "estimate (ps)" "extracted (ps)" error]
  set ranked [lsort -real -decreasing -index end [lmap row $path_rows {
    linsert $row end [expr {abs([lindex $row 4])}]
  }]]
  foreach row [lrange $ranked 0 [expr {max(9, $path_misses - 1)}]] {
    lassign $row endpoint corner estimated extracted error
    lappend lines [format "  %-50s %-6s %12.1f %12.1f %+7.2f%%" $endpoint $corner $estimated $extracted \
      [expr {100 * $error}]]
  }
  lappend lines ""
}
if {[llength $listed_rows]} {
  lappend lines "Listed endpoints, worst path at SS (not part of the check)"
  lappend lines [format "  %-50s %12s %12s %8s" endpoint "estimate (ps)" "extracted (ps)" error]
  foreach row $listed_rows {
    lassign $row name estimated extracted
    if {$estimated eq {} || $extracted eq {}} {
      lappend lines [format "  %-50s %12s" $name "no path"]
    } else {
      lappend lines [format "  %-50s %12.1f %12.1f %+7.2f%%" $name $estimated $extracted \
        [expr {100 * ($estimated - $extracted) / $extracted}]]
    }
  }
  lappend lines ""
}
set shown_signoff [expr {$signoff_wns eq {} ? "unread" : [format "%.1f" $signoff_wns]}]
lappend lines [format "WNS (ps): estimate %.1f, extracted here %.1f, sign-off %s (%s)" $estimated_wns \
  $extracted_wns $shown_signoff $signoff_source]

set channel [open $table_file w]
puts $channel [join $lines \n]
close $channel
puts ""
puts [join $lines \n]
puts ""
puts "Table: $table_file"

if {$::failures > 0} {
  puts "Correlation check: $::failures failures"
  exit 1
}
puts "PASS  correlation: layers within [expr {100 * $layer_tolerance}]%, [llength $path_rows] paths within\
  [expr {100 * $path_tolerance}]%, WNS within $wns_tolerance_ps ps"
exit 0
