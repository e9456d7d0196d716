# Port net lengths of a database
#
# For each signal port, the Manhattan distance from its pin to the farthest
# cell pin on its net. Run with PORT_NETS_ODB set to the database.

read_db $::env(PORT_NETS_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

set rows {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  set box [$bterm getBBox]
  set port_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set port_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set farthest 0.0
  set cell ""
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    set distance [expr {abs($x / $dbu - $port_x) + abs($y / $dbu - $port_y)}]
    if {$distance >= $farthest} {
      set farthest $distance
      set cell [[$iterm getInst] getName]
    }
  }
  lappend rows [list [$bterm getName] $farthest $cell]
}

set rows [lsort -real -decreasing -index 1 $rows]
set over 0
foreach row $rows {
  if {[lindex $row 1] > 20.0} {
    incr over
  }
}
puts [format "port nets: %d, %d reach a pin over 20 um from their port" [llength $rows] $over]
foreach row [lrange $rows 0 9] {
  lassign $row name distance cell
  puts [format "port nets: %-20s %6.1f um to %s" $name $distance $cell]
}
foreach name {hreq_valid hreq_ready rsp_tid[7]} {
  foreach row $rows {
    if {[lindex $row 0] eq $name} {
      puts [format "port nets: %-20s %6.1f um to %s" $name [lindex $row 1] [lindex $row 2]]
    }
  }
}
