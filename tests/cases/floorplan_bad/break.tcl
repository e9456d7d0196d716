# Copy of a placed database with one pin on the wrong edge and one macro turned to R180

read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# hreq_valid belongs on the north edge: put it on the south edge, west half
set x [expr {([$die xMin] + [$die dx] / 4) / $dbu}]
place_pin -pin_name hreq_valid -layer M5 -location [list $x [expr {[$die yMin] / $dbu}]] \
  -pin_size {0.024 0.192} -force_to_die_boundary

# First context macro by name, turned in place
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
    [$block getInsts]] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R180
    $inst setPlacementStatus LOCKED
    puts "turned [$inst getName] to [$inst getOrient]"
    break
  }
}

write_db $::env(BAD_ODB)
