# Manhattan distance from every logic cell to the nearest spare-cell group

# A lower limit may be given to tighten the check, never a higher one.
set limit_um 50.0
if {[info exists ::env(SPARE_REACH_LIMIT_UM)]} {
  if {![string is double -strict $::env(SPARE_REACH_LIMIT_UM)]} {
    puts "FAIL  spare reach: SPARE_REACH_LIMIT_UM $::env(SPARE_REACH_LIMIT_UM) is not a number"
    exit 1
  }
  if {$::env(SPARE_REACH_LIMIT_UM) > $limit_um} {
    puts "FAIL  spare reach: SPARE_REACH_LIMIT_UM $::env(SPARE_REACH_LIMIT_UM) is above $limit_um"
    exit 1
  }
  set limit_um $::env(SPARE_REACH_LIMIT_UM)
}

if {[info exists ::env(SPARE_REACH_ODB)]} {
  set odb_file $::env(SPARE_REACH_ODB)
} elseif {[info exists ::env(RESULTS_DIR)]} {
  set odb_file $::env(RESULTS_DIR)/6_final.odb
} else {
  puts "FAIL  spare reach: neither SPARE_REACH_ODB nor RESULTS_DIR is set"
  exit 1
}
if {![file readable $odb_file]} {
  puts "FAIL  spare reach: $odb_file is missing"
  exit 1
}
puts "Database: $odb_file"
if {[catch {read_db $odb_file} message]} {
  puts "FAIL  spare reach: $odb_file cannot be read: $message"
  exit 1
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "FAIL  spare reach: $odb_file holds no block"
  exit 1
}
set dbu [$block getDbUnitsPerMicron]

# Sort the instances
# Tie-off cells are CORE_TIEHIGH or CORE_TIELOW in the LEF and are counted as
# logic, since they drive nets like any other cell.
set physical_types {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}
set ties [dict create]
set groups [dict create]
set spare_masters [dict create]
set spare_count 0
set physical 0
set macros 0
set other 0
set unplaced {}
set logic {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[regexp {^spare_([0-9]+)_(.+)$} $name -> group role]} {
    incr spare_count
    dict incr spare_masters $master_name
    dict set groups $group 1
    if {$role eq "tie"} {
      dict set ties $group $inst
    }
    continue
  }
  if {[$master isBlock]} {
    incr macros
    continue
  }
  set type [$master getType]
  if {$type in $physical_types || [string match ENDCAP* $type]
      || [regexp {^(TAPCELL|FILLER|DECAP)} $master_name]} {
    incr physical
    continue
  }
  if {![string match CORE* $type]} {
    incr other
    continue
  }
  if {![$inst isPlaced]} {
    lappend unplaced $name
    continue
  }
  set box [$inst getBBox]
  lappend logic $name $master_name \
    [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# Group positions
if {[dict size $groups] == 0} {
  puts "FAIL  spare reach: no spare cells (spare_NN_*) in the database"
  exit 1
}
set centres {}
foreach group [lsort -dictionary [dict keys $groups]] {
  if {![dict exists $ties $group]} {
    puts "FAIL  spare reach: group spare_$group has no spare_${group}_tie"
    exit 1
  }
  set tie [dict get $ties $group]
  if {![$tie isPlaced]} {
    puts "FAIL  spare reach: spare_${group}_tie is not placed"
    exit 1
  }
  set box [$tie getBBox]
  lappend centres spare_$group \
    [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

puts "Spare groups: [dict size $groups], $spare_count cells"
foreach master_name [lsort -dictionary [dict keys $spare_masters]] {
  puts [format "  %-24s %6d" $master_name [dict get $spare_masters $master_name]]
}
set logic_count [expr {[llength $logic] / 4}]
puts "Logic cells: $logic_count"
puts "  not counted: $physical fill, decap and tap cells, $macros macros, $other of other types"

if {[llength $unplaced] > 0} {
  puts "FAIL  spare reach: [llength $unplaced] logic cells are not placed, first [lindex $unplaced 0]"
  exit 1
}
if {$logic_count == 0} {
  puts "FAIL  spare reach: no logic cells in the database"
  exit 1
}

# Nearest group of every cell
proc nearest_group {x y centres} {
  set best_distance Inf
  set best_group {}
  foreach {group gx gy} $centres {
    set distance [expr {abs($x - $gx) + abs($y - $gy)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best_group $group
    }
  }
  return [list $best_distance $best_group]
}

set reach {}
foreach {name master_name x y} $logic {
  lassign [nearest_group $x $y $centres] distance group
  lappend reach [list [expr {$distance / $dbu}] $name $master_name \
    [expr {$x / $dbu}] [expr {$y / $dbu}] $group]
}
set reach [lsort -real -decreasing -index 0 $reach]

# Figures
# Percentiles by nearest rank, counted from the short end of the list.
proc percentile {sorted_down percent} {
  set count [llength $sorted_down]
  set rank [expr {int(ceil($percent / 100.0 * $count))}]
  return [lindex $sorted_down [expr {$count - max($rank, 1)}] 0]
}

set largest [lindex $reach 0 0]
puts [format "Distance to the nearest group: median %.2f um, 90th percentile %.2f um, largest %.2f um" \
  [percentile $reach 50] [percentile $reach 90] $largest]
puts "Farthest logic cells:"
puts [format "  %9s  %9s %9s  %-24s %-9s %s" "um" "x" "y" "master" "group" "instance"]
foreach entry [lrange $reach 0 9] {
  lassign $entry distance name master_name x y group
  puts [format "  %9.2f  %9.2f %9.2f  %-24s %-9s %s" $distance $x $y $master_name $group $name]
}
set over 0
foreach entry $reach {
  if {[lindex $entry 0] <= $limit_um} break
  incr over
}
puts [format "Logic cells over %.1f um: %d" $limit_um $over]

lassign [lindex $reach 0] distance name master_name x y group
if {$over > 0} {
  puts [format "FAIL  spare reach: %d of %d logic cells are over %.1f um from a group, farthest %s at %.2f um from %s" \
    $over $logic_count $limit_um $name $distance $group]
  exit 1
}
puts [format "PASS  spare reach: every one of %d logic cells is within %.1f um of a group, farthest %s at %.2f um from %s" \
  $logic_count $limit_um $name $distance $group]
exit 0
