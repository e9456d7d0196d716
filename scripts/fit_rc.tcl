# Per-layer R and C and via resistance fitted to the extraction of a routed database

set first_level 1
set last_level 7

# Inputs
if {[info exists ::env(FIT_RC_ODB)]} {
  set odb_file $::env(FIT_RC_ODB)
} elseif {[info exists ::env(RESULTS_DIR)]} {
  set odb_file $::env(RESULTS_DIR)/6_final.odb
} else {
  puts "FAIL  inputs: neither FIT_RC_ODB nor RESULTS_DIR is set"
  exit 1
}
set output_file flow/layer_rc.tcl
if {[info exists ::env(FIT_RC_OUTPUT)]} {
  set output_file $::env(FIT_RC_OUTPUT)
}
set run_name $odb_file
if {[info exists ::env(FIT_RC_RUN)]} {
  set run_name $::env(FIT_RC_RUN)
}
foreach variable {RCX_RULES PLATFORM_DIR} {
  if {![info exists ::env($variable)]} {
    puts "FAIL  inputs: $variable is not set (run through the flow's make run)"
    exit 1
  }
}
set platform_rc $::env(PLATFORM_DIR)/setRC.tcl
foreach file [list $odb_file $::env(RCX_RULES) $platform_rc] {
  if {![file readable $file]} {
    puts "FAIL  inputs: $file is missing"
    exit 1
  }
}

# Platform values
# The platform file is read in a separate interpreter that only records the
# arguments, so nothing here depends on a timing corner.
set recorder [interp create]
foreach command {set_layer_rc set_wire_rc} {
  interp alias $recorder $command {} record_rc $command
}
proc record_rc {command args} {
  global platform
  set kind {}
  set options [dict create]
  while {[llength $args] > 0} {
    set args [lassign $args key]
    if {$key in {-signal -clock}} {
      set kind [string range $key 1 end]
      continue
    }
    set args [lassign $args value]
    dict set options $key $value
  }
  if {[dict exists $options -layer]} {
    set platform([dict get $options -layer]) $options
  } elseif {[dict exists $options -via]} {
    set platform([dict get $options -via]) $options
  } elseif {$kind ne {}} {
    set platform($kind) $options
  }
}
$recorder eval [list source $platform_rc]
interp delete $recorder

read_db $odb_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Layers and cuts in the fitted range
set layers {}
set cuts {}
foreach layer [$tech getLayers] {
  set level [$layer getRoutingLevel]
  if {$level >= $first_level && $level <= $last_level} {
    lappend layers [$layer getName]
  }
}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "CUT"} continue
  set below [$layer getLowerLayer]
  set above [$layer getUpperLayer]
  if {$below ne "NULL" && $above ne "NULL" && [$below getRoutingLevel] >= $first_level
      && [$above getRoutingLevel] <= $last_level} {
    lappend cuts [$layer getName]
  }
}

# Extraction
# Without merging, every resistor of the extraction belongs to exactly one wire
# segment or via, which gives each layer its own share of a net's R and C.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES) -no_merge_via_res -max_res 0.001

proc cut_of {shape} {
  global via_cut
  set via [$shape getTechVia]
  if {$via eq "NULL"} {
    set via [$shape getVia]
  }
  set name [$via getName]
  if {![info exists via_cut($name)]} {
    set via_cut($name) {}
    foreach box [$via getBoxes] {
      if {[[$box getTechLayer] getType] eq "CUT"} {
        set via_cut($name) [[$box getTechLayer] getName]
      }
    }
  }
  return $via_cut($name)
}

# Sums by net and layer
# For each layer, x is a net's wire length on it and y its extracted R or C there.
foreach name [concat $layers $cuts signal clock] {
  set sum($name,x) 0.0
  set sum($name,r) 0.0
  set sum($name,c) 0.0
  set sum($name,nets) 0
}
set total_length 0.0
set outside 0
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type in {POWER GROUND ANALOG}} continue
  set kind [expr {$type eq "CLOCK" ? "clock" : "signal"}]
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  array unset net_sum
  foreach rseg [$net getRSegs] {
    set shape [$wire getShape [$rseg getShapeId]]
    if {[$shape isVia]} {
      set name [cut_of $shape]
      set length 1.0
    } else {
      set name [[$shape getTechLayer] getName]
      set length [expr {double([$shape getLength]) / $dbu}]
    }
    if {$name ni $layers && $name ni $cuts} {
      incr outside
      continue
    }
    set resistance [$rseg getResistance 0]
    set capacitance [$rseg getCapacitance 0 1.0]
    foreach {key value} [list x $length r $resistance c $capacitance] {
      if {![info exists net_sum($name,$key)]} {
        set net_sum($name,$key) 0.0
      }
      set net_sum($name,$key) [expr {$net_sum($name,$key) + $value}]
    }
  }
  set net_length 0.0
  set net_r 0.0
  set net_c 0.0
  foreach key [array names net_sum *,x] {
    set name [lindex [split $key ,] 0]
    lassign [list $net_sum($name,x) $net_sum($name,r) $net_sum($name,c)] x r c
    set sum($name,x) [expr {$sum($name,x) + $x}]
    set sum($name,r) [expr {$sum($name,r) + $r}]
    set sum($name,c) [expr {$sum($name,c) + $c}]
    incr sum($name,nets)
    if {$name in $layers} {
      set net_length [expr {$net_length + $x}]
    }
    set net_r [expr {$net_r + $r}]
    set net_c [expr {$net_c + $c}]
  }
  if {$net_length > 0} {
    set sum($kind,x) [expr {$sum($kind,x) + $net_length}]
    set sum($kind,r) [expr {$sum($kind,r) + $net_r}]
    set sum($kind,c) [expr {$sum($kind,c) + $net_c}]
    incr sum($kind,nets)
    set total_length [expr {$total_length + $net_length}]
  }
}
if {$total_length == 0} {
  puts "FAIL  fit: $odb_file has no routed signal wires"
  exit 1
}

# Least squares through the origin, for each layer across nets
# A net's R and C vary about its length times the unit value with a variance
# that grows with the length, so each net is weighted by one over its length.
# The slope is then the layer's total extracted R or C over its total length,
# which is also what the per-layer correlation compares. R is in ohm and C in
# fF from the extraction, and the ASAP7 Liberty takes kohm and fF, so
# resistances are written in kohm.
set lines {}
set table {}
set kept {}
foreach name $layers {
  set share [expr {$sum($name,x) / $total_length}]
  if {$sum($name,x) == 0} {
    if {![info exists platform($name)]} {
      puts "FAIL  fit: $name has no wire and no platform value"
      exit 1
    }
    set resistance [dict get $platform($name) -resistance]
    set capacitance [dict get $platform($name) -capacitance]
    lappend kept $name
    set source "platform, no wire"
  } else {
    set resistance [expr {$sum($name,r) / $sum($name,x) / 1000.0}]
    set capacitance [expr {$sum($name,c) / $sum($name,x)}]
    set source [format "fit, %d nets, %.2f%% of the wire" $sum($name,nets) [expr {100 * $share}]]
  }
  lappend lines [format "set_layer_rc -layer %s -resistance %.5E -capacitance %.5E" $name $resistance $capacitance]
  lappend table [format "%-4s %10.1f %12.4f %12.4f   %s" $name $sum($name,x) [expr {$resistance * 1000}] \
    $capacitance $source]
}
lappend lines ""
foreach name $cuts {
  if {$sum($name,x) == 0} {
    if {![info exists platform($name)]} {
      puts "FAIL  fit: $name has no vias and no platform value"
      exit 1
    }
    set resistance [dict get $platform($name) -resistance]
    lappend kept $name
    set source "platform, no vias"
  } else {
    set resistance [expr {$sum($name,r) / $sum($name,x) / 1000.0}]
    set source [format "fit, %d nets, %.0f vias" $sum($name,nets) $sum($name,x)]
  }
  lappend lines [format "set_layer_rc -via %s -resistance %.5E" $name $resistance]
  lappend table [format "%-4s %10.0f %12.4f %12s   %s" $name $sum($name,x) [expr {$resistance * 1000}] - $source]
}

# Cuts above the signal layers carry only supply, so they keep the platform's values.
foreach name [lsort [array names platform V*]] {
  if {$name in $cuts} continue
  lappend kept $name
  lappend lines [format "set_layer_rc -via %s -resistance %.5E" $name [dict get $platform($name) -resistance]]
}
lappend lines ""

# Whole nets, for the estimates before routing. Via resistance is folded into
# the per-micron figure because those estimates see no vias.
foreach kind {signal clock} {
  if {$sum($kind,nets) == 0} {
    puts "FAIL  fit: no routed $kind nets"
    exit 1
  }
  set resistance [expr {$sum($kind,r) / $sum($kind,x) / 1000.0}]
  set capacitance [expr {$sum($kind,c) / $sum($kind,x)}]
  lappend lines [format "set_wire_rc -%s -resistance %.5E -capacitance %.5E" $kind $resistance $capacitance]
  lappend table [format "%-6s %8d nets %12.4f %12.4f" $kind $sum($kind,nets) [expr {$resistance * 1000}] $capacitance]
}

# Output
set channel [open $output_file w]
puts $channel "# Generated by scripts/fit_rc.tcl from $run_name; do not edit."
puts $channel [format "# Weighted least squares across nets of the extraction with %s, %.0f um of signal and clock wire." \
  [file tail $::env(RCX_RULES)] $total_length]
if {[llength $kept] > 0} {
  puts $channel "# Kept from the platform, since no signal wire uses them: [join $kept {, }]"
}
puts $channel ""
puts $channel [join $lines \n]
close $channel

puts "Database: $odb_file"
puts [format "%-4s %10s %12s %12s" layer "um or cuts" "ohm/um" "fF/um"]
puts [join $table \n]
if {$outside > 0} {
  puts "  $outside segments above M$last_level were left out"
}
puts "Wrote $output_file"
exit 0
