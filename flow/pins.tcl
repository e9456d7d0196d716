# Pin placement of lookup_engine

proc bus {name width} {
  set pins {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend pins "$name\[$bit\]"
  }
  return $pins
}

# Spread pins evenly over a stretch of one edge, given as fractions of the edge from its west or
# south end, each pin on a track of its layer.
proc place_side {side layer from to pins} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set grid [$block findTrackGrid $tech_layer]
  set width [$tech_layer getWidth]
  set length [expr {8 * $width}]

  if {$side in {north south}} {
    set tracks [$grid getGridX]
    set start [expr {[$die xMin] + $from * [$die dx]}]
    set end [expr {[$die xMin] + $to * [$die dx]}]
    set size [list [expr {double($width) / $dbu}] [expr {double($length) / $dbu}]]
  } else {
    set tracks [$grid getGridY]
    set start [expr {[$die yMin] + $from * [$die dy]}]
    set end [expr {[$die yMin] + $to * [$die dy]}]
    set size [list [expr {double($length) / $dbu}] [expr {double($width) / $dbu}]]
  }
  set first [lindex $tracks 0]
  set pitch [expr {[lindex $tracks 1] - $first}]
  set step [expr {double($end - $start) / [llength $pins]}]
  if {$step < $pitch} {
    error "[llength $pins] pins do not fit on $side between $from and $to"
  }

  set index 0
  foreach pin $pins {
    if {[$block findBTerm $pin] eq "NULL"} {
      error "no port $pin"
    }
    set position [expr {$start + ($index + 0.5) * $step}]
    set position [expr {$first + round(($position - $first) / $pitch) * $pitch}]
    switch $side {
      north { set location [list $position [$die yMax]] }
      south { set location [list $position [$die yMin]] }
      west { set location [list [$die xMin] $position] }
      east { set location [list [$die xMax] $position] }
    }
    set location [list [expr {double([lindex $location 0]) / $dbu}] \
      [expr {double([lindex $location 1]) / $dbu}]]
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary
    incr index
  }
  return $pins
}

# Place the link pins of one edge in the order of their logic
# Each pin goes as near as the pitch allows to the mean position of the logic
# that it meets first, in the placement that flow/pin_targets.tcl records: the
# positions are an isotonic fit of the sorted targets with at least $spacing
# tracks between neighbours, inside the stretch from $from to $to (fractions of
# the edge from its west or south end).
proc place_by_target {side layer from to pins {spacing 3}} {
  global pin_target
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set grid [$block findTrackGrid $tech_layer]
  set width [$tech_layer getWidth]
  set length [expr {8 * $width}]
  if {$side in {north south}} {
    set tracks [$grid getGridX]
    set low [$die xMin]
    set span [$die dx]
    set size [list [expr {double($width) / $dbu}] [expr {double($length) / $dbu}]]
  } else {
    set tracks [$grid getGridY]
    set low [$die yMin]
    set span [$die dy]
    set size [list [expr {double($length) / $dbu}] [expr {double($width) / $dbu}]]
  }
  set first [lindex $tracks 0]
  set pitch [expr {double([lindex $tracks 1] - $first)}]

  # Targets in tracks, sorted; bus order breaks ties
  set entries {}
  foreach pin $pins {
    if {[$block findBTerm $pin] eq "NULL"} {
      error "no port $pin"
    }
    if {![info exists pin_target($pin)]} {
      error "no target for port $pin"
    }
    lappend entries [list $pin [expr {($pin_target($pin) * $dbu - $first) / $pitch}]]
  }
  set entries [lsort -real -index 1 $entries]
  set count [llength $entries]
  set lowest [expr {ceil(($low + $from * $span - $first) / $pitch)}]
  set highest [expr {floor(($low + $to * $span - $first) / $pitch) - ($count - 1) * $spacing}]
  if {$highest < $lowest} {
    error "$count pins do not fit on $side at $spacing tracks apart"
  }

  # Pool adjacent violators on target minus index times spacing
  set blocks {}
  set index 0
  foreach entry $entries {
    lappend blocks [list [expr {[lindex $entry 1] - $index * $spacing}] 1]
    while {[llength $blocks] > 1} {
      lassign [lindex $blocks end-1] mean_a count_a
      lassign [lindex $blocks end] mean_b count_b
      if {$mean_a <= $mean_b} break
      set merged [list [expr {($mean_a * $count_a + $mean_b * $count_b) / ($count_a + $count_b)}] \
        [expr {$count_a + $count_b}]]
      set blocks [lreplace $blocks end-1 end $merged]
    }
    incr index
  }

  set index 0
  foreach block_entry $blocks {
    lassign $block_entry mean members
    set base [expr {round(min(max($mean, $lowest), $highest))}]
    for {set member 0} {$member < $members} {incr member} {
      set pin [lindex $entries $index 0]
      set track [expr {$base + $index * $spacing}]
      set position [expr {($first + $track * $pitch) / double($dbu)}]
      switch $side {
        north { set location [list $position [expr {double([$die yMax]) / $dbu}]] }
        south { set location [list $position [expr {double([$die yMin]) / $dbu}]] }
        west { set location [list [expr {double([$die xMin]) / $dbu}] $position] }
      }
      place_pin -pin_name $pin -layer $layer -location $location -pin_size $size \
        -force_to_die_boundary
      incr index
    }
  }
  return [lmap entry $entries {lindex $entry 0}]
}

source [file join [file dirname [info script]] pin_targets.tcl]
set placed {}

# Host links, north, each in its half
lappend placed {*}[place_by_target north M5 0.02 0.49 [list hreq_valid hreq_ready {*}[bus hreq_data 320]]]
lappend placed {*}[place_by_target north M5 0.51 0.98 \
  [list cpl_valid cpl_ready cpl_last {*}[bus cpl_data 512]]]

# Transport links, south, each in its half
lappend placed {*}[place_by_target south M5 0.02 0.49 \
  [list rreq_valid rreq_credit rreq_active {*}[bus rreq_data 128]]]
lappend placed {*}[place_by_target south M5 0.51 0.98 \
  [list rsp_tvalid rsp_tready rsp_tlast rsp_tuser {*}[bus rsp_tid 9] {*}[bus rsp_tdata 512]]]

# Configuration ring, west
lappend placed {*}[place_by_target west M4 0.02 0.98 \
  [list ring_clk ring_rst_n ring_in_valid {*}[bus ring_in_data 64] \
    ring_out_valid {*}[bus ring_out_data 64]]]

# Clock, north, in the middle of the edge
# The core is 166 um high and 266 um wide, so the clock enters where the trunk
# to the middle of the core is shortest.
lappend placed {*}[place_side north M5 0.49 0.51 [list clk]]

# Reset and test, east. Each chain's scan_in and scan_out sit side by side.
# The item buffer macros sit flush with the east edge up to 91.9 um, so rst_n
# goes just above them, where its buffer and synchronizer can sit at the pin.
set east_pins {}
for {set chain 0} {$chain < 8} {incr chain} {
  lappend east_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
lappend east_pins scan_en test_mode scan_in\[8\] scan_out\[8\] rst_n
for {set chain 9} {$chain < 16} {incr chain} {
  lappend east_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
lappend placed {*}[place_side east M4 0.25 0.75 $east_pins]

# Every signal port must have a side
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  if {[$bterm getName] ni $placed} {
    error "port [$bterm getName] has no side"
  }
}
