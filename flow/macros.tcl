# Macro placement of lookup_engine

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / $dbu}]
set core_bottom [expr {[$core yMin] / $dbu}]
set core_right [expr {[$core xMax] / $dbu}]
set core_top [expr {[$core yMax] / $dbu}]

proc find_macros {master_name count} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend names [$inst getName]
    }
  }
  if {[llength $names] != $count} {
    error "expected $count instances of $master_name, found [llength $names]"
  }
  return [lsort -dictionary $names]
}

proc macro_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  return [list [expr {[$master getWidth] / $dbu}] [expr {[$master getHeight] / $dbu}]]
}

# Facing pairs of a two-bank memory: names that differ only in the bank index. Each pair is
# returned as {bank0 bank1}, in the order of the other indices (the field).
proc bank_pairs {names} {
  set positions [llength [regexp -all -inline {\d+} [lindex $names 0]]]
  for {set position 0} {$position < $positions} {incr position} {
    set groups [dict create]
    foreach name $names {
      lassign [lindex [regexp -all -inline -indices {\d+} $name] $position] start end
      set key [string replace $name $start $end "#"]
      dict lappend groups $key [list [string range $name $start $end] $name]
    }
    set pairs {}
    foreach key [lsort -dictionary [dict keys $groups]] {
      set members [lsort -index 0 -integer [dict get $groups $key]]
      if {[llength $members] != 2 || [lindex $members 0 0] != 0 || [lindex $members 1 0] != 1} {
        set pairs {}
        break
      }
      lappend pairs [list [lindex $members 0 1] [lindex $members 1 1]]
    }
    if {[llength $pairs] == [llength $names] / 2} {
      return $pairs
    }
  }
  error "no bank index found in the names of [lindex $names 0] and its neighbors"
}

# Macros go on the site grid in x and on a 2.16 um grid in y, which holds both the rows (0.27 um)
# and the M4 tracks (0.048 um) that the pins of every macro sit on.
proc place_on_grid {name x y orientation} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set core [$block getCoreArea]
  set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / $dbu}]
  set left [expr {[$core xMin] / $dbu}]
  set bottom [expr {[$core yMin] / $dbu}]
  set x [expr {$left + floor(($x - $left) / $site_width + 1e-6) * $site_width}]
  set y [expr {$bottom + round(($y - $bottom) / 2.16) * 2.16}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
}

# A facing pair turns both pin edges to the channel between them: fakeram pins are all on the
# left edge, so the west macro is mirrored (MY) and the east one stays R0.
proc place_pair {west east x y width channel} {
  place_on_grid $west $x $y MY
  place_on_grid $east [expr {$x + $width + $channel}] $y R0
}

set context [find_macros fakeram_256x64 14]
set item [find_macros fakeregfile_128x64 8]
set completion [find_macros fakeram7_64x256 2]
lassign [macro_size fakeram_256x64] context_width context_height
lassign [macro_size fakeregfile_128x64] item_width item_height
lassign [macro_size fakeram7_64x256] completion_width completion_height

# Spacing in um. The 2 um halo is kept free by the tapcell step, which cuts the rows at
# MACRO_ROWS_HALO_X and MACRO_ROWS_HALO_Y from every macro.
set halo 2.0

# Channels between facing pins. Every macro input will take hold buffers, and an item buffer
# macro has 146 inputs to a store macro's 75, so its channel is the wider one.
set context_channel 10.8
set item_channel 14.4
set completion_channel 18.0

# Free width beside the store, as rows: 30 um for the request stream, 14 um for the response stream
set request_min 30.0
set response_gap 18.0

# Register bands under the item buffer and over the completion pair
set bottom_band 17.28
set top_band 12.96

# Item buffer: two rows of two facing pairs above the response ingress, flush with the east edge
set item_pair [expr {2 * $item_width + $item_channel}]
set item_left [expr {$core_right - 2 * $item_pair - 2 * $halo}]
for {set row 0} {$row < 2} {incr row} {
  set y [expr {$core_bottom + $bottom_band + $row * ($item_height + 2 * $halo)}]
  for {set pair 0} {$pair < 2} {incr pair} {
    set index [expr {4 * $row + 2 * $pair}]
    set x [expr {$item_left + $pair * ($item_pair + 2 * $halo)}]
    place_pair [lindex $item $index] [lindex $item [expr {$index + 1}]] $x $y $item_width $item_channel
  }
}
set item_top [expr {$core_bottom + $bottom_band + 2 * $item_height + 2 * $halo}]

# Completion stage: one facing pair under the completion pins, output registers above it
set completion_left [expr {$core_right - 2 * $completion_width - $completion_channel}]
set completion_bottom [expr {$core_top - $top_band - $completion_height}]
if {$completion_bottom - 2 * $halo < $item_top} {
  error [format "response column needs %.1f um more height" \
    [expr {$item_top + 2 * $halo - $completion_bottom}]]
}
place_pair {*}$completion $completion_left $completion_bottom $completion_width $completion_channel

# Context store: seven facing pairs (bank 0 west, bank 1 east) in three rows, centered in height.
# Fields 0 to 3 are the key words, 4 the hash, 5 the address and 6 the state word. The row of
# three sits beside the item buffer, the narrowest part of the response column, with the address
# and state words west, next to issue, and the hash word east, next to compare.
set context_pairs [bank_pairs $context]
set context_pair [expr {2 * $context_width + $context_channel}]
set store_height [expr {3 * $context_height + 2 * 2 * $halo}]
set store_bottom [expr {$core_bottom + ($core_top - $core_bottom - $store_height) / 2}]
set store_rows {{5 6 4} {2 3} {0 1}}

# The rows share one west edge, as far west as the request column allows. The response stream
# carries the 512-bit datapath and gets the spare width.
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / $dbu}]
set store_left [expr {$core_left + $request_min + $halo}]
set store_left [expr {$core_left + ceil(($store_left - $core_left) / $site_width - 1e-6) * $site_width}]
set row_width [expr {3 * ($context_pair + 2 * $halo) - 2 * $halo}]
if {$store_left + $row_width > $item_left - $response_gap} {
  error [format "the row of three context pairs needs %.1f um more width" \
    [expr {$store_left + $row_width - $item_left + $response_gap}]]
}

for {set row 0} {$row < 3} {incr row} {
  set pairs [lindex $store_rows $row]
  set bottom [expr {$store_bottom + $row * ($context_height + 2 * $halo)}]
  set top [expr {$bottom + $context_height}]
  set right [expr {$store_left + [llength $pairs] * ($context_pair + 2 * $halo) - 2 * $halo}]

  # Response column macros beside this row
  set east_limit $core_right
  if {$bottom < $item_top + $halo} {
    set east_limit [expr {min($east_limit, $item_left)}]
  }
  if {$top > $completion_bottom - $halo} {
    set east_limit [expr {min($east_limit, $completion_left)}]
  }
  if {$right > $east_limit - $response_gap} {
    error [format "context row %d needs %.1f um more width" $row \
      [expr {$right - $east_limit + $response_gap}]]
  }

  set x $store_left
  foreach field $pairs {
    lassign [lindex $context_pairs $field] west east
    place_pair $west $east $x $bottom $context_width $context_channel
    set x [expr {$x + $context_pair + 2 * $halo}]
  }
}

# Report
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
    [$block getInsts]] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  puts [format "  %-50s %-4s %8.3f %8.3f" [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}]]
}
