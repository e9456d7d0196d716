# Floorplan and scan check of the placed lookup_engine

# Targets
set target_utilization 0.54
set utilization_tolerance 0.01
set target_aspect 1.6
set aspect_tolerance 0.01
set halo 2.0
set short_row 14.0
set request_min 30.0
set chain_count 16
set ring_chain 15
set top_signal_level 7
set supply_layers {M8 M9}
set macro_counts {fakeram_256x64 14 fakeregfile_128x64 8 fakeram7_64x256 2}
set sync_first_stage {*first_stage*}

set ::failures 0
proc fail {check message} {
  incr ::failures
  puts "FAIL  $check: $message"
}
proc pass {check message} {
  puts "PASS  $check: $message"
}
proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}
proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# Inputs
foreach {variable default} {FLOORPLAN_CHECK_ODB 3_place.odb FLOORPLAN_CHECK_SYNTH 1_synth.odb} {
  if {[info exists ::env($variable)]} {
    set file($variable) $::env($variable)
  } elseif {[info exists ::env(RESULTS_DIR)]} {
    set file($variable) $::env(RESULTS_DIR)/$default
  } else {
    puts "FAIL  inputs: neither $variable nor RESULTS_DIR is set"
    exit 1
  }
  if {![file readable $file($variable)]} {
    puts "FAIL  inputs: $file($variable) is missing"
    exit 1
  }
}
puts "Placed database: $file(FLOORPLAN_CHECK_ODB)"
puts "Synthesized database: $file(FLOORPLAN_CHECK_SYNTH)"
read_db $file(FLOORPLAN_CHECK_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# Instances by kind
set macros {}
set cells {}
set taps {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
    if {[$master getType] eq "CORE_WELLTAP"} {
      lappend taps $inst
    }
  }
}

# Utilization
set synth_db [odb::dbDatabase_create]
odb::read_db $synth_db $file(FLOORPLAN_CHECK_SYNTH)
set synth_area 0
foreach inst [[[$synth_db getChip] getBlock] getInsts] {
  set master [$inst getMaster]
  set synth_area [expr {$synth_area + double([$master getWidth]) * [$master getHeight]}]
}
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set aspect [expr {$core_width / $core_height}]
set utilization [expr {$synth_area / (double([$core dx]) * [$core dy])}]
set figures [format "core %.3f x %.3f um, die %.3f x %.3f um, aspect %.3f, utilization %.2f%% of\
  the synthesized area" $core_width $core_height [um [$die dx]] [um [$die dy]] $aspect \
  [expr {100 * $utilization}]]
if {[info exists ::env(FLOORPLAN_OUTLINE)] && [llength $::env(FLOORPLAN_OUTLINE)] == 4} {
  lassign $::env(FLOORPLAN_OUTLINE) die_width die_height frozen_width frozen_height
  if {abs($core_width - $frozen_width) > 0.001 || abs($core_height - $frozen_height) > 0.001
      || abs([um [$die dx]] - $die_width) > 0.001 || abs([um [$die dy]] - $die_height) > 0.001} {
    fail utilization "$figures, not the frozen outline $::env(FLOORPLAN_OUTLINE)"
  } else {
    pass utilization "$figures (frozen outline)"
  }
} elseif {abs($aspect - $target_aspect) > $aspect_tolerance} {
  fail utilization "$figures, aspect ratio not $target_aspect"
} elseif {abs($utilization - $target_utilization) > $utilization_tolerance} {
  fail utilization "$figures, not $target_utilization"
} else {
  pass utilization $figures
}
set placed_area 0
foreach inst [concat $macros $cells] {
  set box [$inst getBBox]
  set placed_area [expr {$placed_area + double([$box getDX]) * [$box getDY]}]
}
puts [format "      placed utilization %.2f%% (cells, taps and macros over the core)" \
  [expr {100.0 * $placed_area / ([$core dx] * double([$core dy]))}]]

# Macros
set before $::failures
set site [[lindex [$block getRows] 0] getSite]
set m4_grid [$block findTrackGrid [$tech findLayer M4]]
set m4_tracks [$m4_grid getGridY]
set m4_first [lindex $m4_tracks 0]
set m4_pitch [expr {[lindex $m4_tracks 1] - $m4_first}]
set macro_boxes {}
set count [dict create]
foreach inst $macros {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  dict incr count $master
  set box [$inst getBBox]
  set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  lappend macro_boxes [list $name $corners]
  if {[$inst getOrient] ni {R0 MY}} {
    fail macros "$name is [$inst getOrient], not R0 or MY"
  }
  if {![$inst isPlaced]} {
    fail macros "$name is not placed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail macros "$name lies outside the core"
  }
  if {([$box xMin] - [$core xMin]) % [$site getWidth] != 0
      || ([$box yMin] - [$core yMin]) % [$site getHeight] != 0} {
    fail macros [format "%s at (%.3f, %.3f) is off the placement grid" $name \
      [um [$box xMin]] [um [$box yMin]]]
  }
  set off_track 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set pin [$iterm getBBox]
    if {(([$pin yMin] + [$pin yMax]) / 2 - $m4_first) % $m4_pitch != 0} {
      incr off_track
    }
  }
  if {$off_track > 0} {
    fail macros "$name has $off_track pins off the M4 tracks"
  }
}
foreach {master expected} $macro_counts {
  if {![dict exists $count $master] || [dict get $count $master] != $expected} {
    fail macros "expected $expected of $master"
  }
}
if {[llength $macros] != [tcl::mathop::+ {*}[dict values $macro_counts]]} {
  fail macros "[llength $macros] macros in the design"
}
for {set i 0} {$i < [llength $macro_boxes]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macro_boxes]} {incr j} {
    lassign [lindex $macro_boxes $i] first first_box
    lassign [lindex $macro_boxes $j] second second_box
    if {[overlaps $first_box $second_box]} {
      fail macros "$first overlaps $second"
    }
  }
}
set request_width [expr {[um [$core xMax]] - [um [$core xMin]]}]
foreach entry $macro_boxes {
  set width [expr {[um [lindex $entry 1 0]] - $halo - [um [$core xMin]]}]
  set request_width [expr {min($request_width, $width)}]
}
if {$request_width < $request_min} {
  fail macros [format "the request column west of the macros is %.1f um wide" $request_width]
}
if {$::failures == $before} {
  pass macros [format "%d macros in R0 or MY, inside the core, on grid, no overlap, request\
    column %.1f um" [llength $macros] $request_width]
}

# Keep-outs
set halo_dbu [expr {round($halo * $dbu)}]
set halo_boxes {}
foreach entry $macro_boxes {
  lassign [lindex $entry 1] x0 y0 x1 y1
  lappend halo_boxes [list [lindex $entry 0] \
    [list [expr {$x0 - $halo_dbu}] [expr {$y0 - $halo_dbu}] [expr {$x1 + $halo_dbu}] \
      [expr {$y1 + $halo_dbu}]]]
}
set intruders 0
foreach inst $cells {
  set box [$inst getBBox]
  set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  foreach entry $halo_boxes {
    if {[overlaps $corners [lindex $entry 1]]} {
      incr intruders
      if {$intruders <= 5} {
        fail keepouts "[$inst getName] lies in the halo of [lindex $entry 0]"
      }
      break
    }
  }
}
if {$intruders > 5} {
  fail keepouts "$intruders cells in all lie in macro halos"
}

# Rows narrower than 14 um that end at a macro's halo must hold a tap
set tap_rows [dict create]
foreach tap $taps {
  set box [$tap getBBox]
  dict lappend tap_rows [$box yMin] [list [$box xMin] [$box xMax]]
}
set short_rows 0
set untapped 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[um [$box dx]] >= $short_row} continue
  set beside 0
  foreach entry $halo_boxes {
    lassign [lindex $entry 1] x0 y0 x1 y1
    if {[$box yMin] < $y1 && [$box yMax] > $y0
        && (abs([$box xMax] - $x0) <= [$site getWidth] || abs([$box xMin] - $x1) <= [$site getWidth])} {
      set beside 1
      break
    }
  }
  if {!$beside} continue
  incr short_rows
  set tapped 0
  if {[dict exists $tap_rows [$box yMin]]} {
    foreach span [dict get $tap_rows [$box yMin]] {
      if {[lindex $span 0] >= [$box xMin] && [lindex $span 1] <= [$box xMax]} {
        set tapped 1
        break
      }
    }
  }
  if {!$tapped} {
    incr untapped
    if {$untapped <= 5} {
      fail keepouts [format "row %s (%.2f um wide, beside a macro) has no tap" [$row getName] \
        [um [$box dx]]]
    }
  }
}
if {$untapped > 5} {
  fail keepouts "$untapped short rows beside macros in all have no tap"
}
if {$intruders == 0 && $untapped == 0} {
  pass keepouts "halos of $halo um free of cells, $short_rows short rows beside macros, all with taps"
}

# Pin sides
proc expected_side {name} {
  switch -glob -- $name {
    hreq_* { return {north west} }
    cpl_* { return {north east} }
    rreq_* { return {south west} }
    rsp_* { return {south east} }
    ring_* { return {west {}} }
    clk { return {north {}} }
    rst_n - scan_en - test_mode - scan_in* - scan_out* { return {east {}} }
  }
  return {}
}
set side_failures 0
set side_count [dict create north 0 south 0 west 0 east 0]
set die_middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
set supply_ports {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    lappend supply_ports $bterm
    continue
  }
  set expected [expected_side $name]
  if {$expected eq {}} {
    incr side_failures
    fail pins "$name has no side in the floorplan"
    continue
  }
  set boxes {}
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] eq "NONE"} continue
    lappend boxes {*}[$bpin getBoxes]
  }
  if {[llength $boxes] == 0} {
    incr side_failures
    fail pins "$name is not placed"
    continue
  }
  foreach box $boxes {
    set side {}
    if {[$box yMax] == [$die yMax]} { set side north }
    if {[$box yMin] == [$die yMin]} { set side south }
    if {[$box xMin] == [$die xMin]} { set side west }
    if {[$box xMax] == [$die xMax]} { set side east }
    set half [expr {([$box xMin] + [$box xMax]) / 2 < $die_middle_x ? "west" : "east"}]
    lassign $expected want_side want_half
    if {$side ne $want_side || ($want_half ne {} && $half ne $want_half)} {
      incr side_failures
      fail pins [format "%s at (%.3f, %.3f) is on the %s edge, %s half; expected %s %s" $name \
        [um [$box xMin]] [um [$box yMin]] [expr {$side eq {} ? "no" : $side}] $half \
        $want_side [expr {$want_half eq {} ? "edge" : "$want_half half"}]]
      break
    }
  }
  dict incr side_count [lindex $expected 0]
}
dict for {side ports} $side_count {
  if {$ports == 0} {
    incr side_failures
    fail pins "no port on the $side edge"
  }
}
if {$side_failures == 0} {
  pass pins [format "north %d, south %d, west %d, east %d, every port on its side" \
    [dict get $side_count north] [dict get $side_count south] [dict get $side_count west] \
    [dict get $side_count east]]
}

# Scan chains. Buffers and inverters that repair puts on a net are followed through.
proc is_buffer {inst} {
  set inputs 0
  set outputs 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    if {[$mterm getIoType] eq "INPUT"} { incr inputs }
    if {[$mterm getIoType] eq "OUTPUT"} { incr outputs }
  }
  return [expr {$inputs == 1 && $outputs == 1}]
}
proc signal_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return NULL
}

# Scan inputs and scan outputs that a net reaches through buffers
proc scan_loads {net} {
  set found {}
  set pending [list $net]
  set seen [dict create]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match "scan_out*" [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[is_buffer $inst]} {
        lappend pending [[signal_output $inst] getNet]
      }
    }
  }
  return $found
}

# Clock port behind a register's clock pin, through buffers and clock gates
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return "undriven"
    }
    if {[$driver findITerm GCLK] ne "NULL"} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[is_buffer $driver]} {
      foreach iterm [$driver getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [$iterm getIoType] eq "INPUT"} {
          set net [$iterm getNet]
        }
      }
    } else {
      return "[[$driver getMaster] getName] [$driver getName]"
    }
  }
  return "unknown"
}

# Port or instance that drives a pin, through buffers and inverters
proc data_source {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return "undriven"
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate getIoType] eq "OUTPUT"} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "NULL"} {
      return "undriven"
    }
    if {![is_buffer $driver]} {
      return $driver
    }
    foreach candidate [$driver getITerms] {
      if {[[$candidate getMTerm] getSigType] eq "SIGNAL" && [$candidate getIoType] eq "INPUT"} {
        set iterm $candidate
      }
    }
  }
  return "unknown"
}

# A synchronizer's first stage: named so in its wrapper, or fed by a reset pin or by a register
# of the other clock
proc first_stage {inst pattern} {
  if {[string match $pattern [$inst getName]]} {
    return 1
  }
  set source [data_source [$inst findITerm D]]
  if {$source in {rst_n ring_rst_n}} {
    return 1
  }
  if {[string match *dbInst $source] && [[$source getMaster] findMTerm CLK] ne "NULL"} {
    return [expr {[clock_root $source] ne [clock_root $inst]}]
  }
  return 0
}

# Spare cells: each group fixed and whole, every input on the group's tie, every output open.
# SPARES_TAKEN names the spares that a fix has wired into the logic.
set spares_taken [expr {[info exists ::env(SPARES_TAKEN)] ? $::env(SPARES_TAKEN) : {}}]
set spare_group {TIELOx1 1 INVx2 2 BUFx2 1 BUFx4 1 BUFx2_ASAP7_75t_R 1 NAND2x1 2 NOR2x1 2 AOI22x1 1 OAI22x1 1 AO22x1 1 SDFHx1 1}
set before $::failures
set groups [dict create]
set spare_count [dict create]
foreach inst $cells {
  if {![regexp {^(spare_[0-9]+)_} [$inst getName] -> group]} continue
  set master [regsub {_ASAP7_75t_L$} [[$inst getMaster] getName] ""]
  dict lappend groups $group $inst
  dict incr spare_count $master
}
set spare_flops [dict create]
dict for {group members} $groups {
  set found [dict create]
  set tie_net NULL
  foreach inst $members {
    dict incr found [regsub {_ASAP7_75t_L$} [[$inst getMaster] getName] ""]
    if {[$inst getName] eq "${group}_tie"} {
      set tie_net [[$inst findITerm L] getNet]
    }
  }
  if {[lsort -stride 2 $found] ne [lsort -stride 2 $spare_group]} {
    fail spares "$group holds [lsort -stride 2 $found], not $spare_group"
    continue
  }
  foreach inst $members {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "FIRM"} {
      fail spares "$name is [$inst getPlacementStatus], not fixed"
    }
    if {$name in $spares_taken} continue
    set flop [expr {[[$inst getMaster] findMTerm SI] ne "NULL"}]
    if {[$inst isDoNotTouch] == $flop} {
      fail spares "$name is [expr {$flop ? "" : "not "}]dont_touch"
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
      set net [$iterm getNet]
      set pin "$name/[[$iterm getMTerm] getName]"
      if {[$iterm getIoType] eq "INPUT" && ($net eq "NULL" || $net ne $tie_net)} {
        fail spares "$pin is not on the tie of $group"
      }
      if {[$iterm getIoType] eq "OUTPUT" && $net ne "NULL" && $net ne $tie_net} {
        fail spares "$pin drives [$net getName]"
      }
    }
    if {$flop} {
      dict set spare_flops $name 1
    }
  }
}
if {[dict size $groups] == 0} {
  fail spares "no spare groups"
}
if {$::failures == $before} {
  set kinds [lmap {master count} [lsort -stride 2 $spare_count] {list $count $master}]
  set taken [expr {[llength $spares_taken] ? ", [llength $spares_taken] taken by a fix" : ""}]
  pass spares [format "%d groups, %d cells (%s), fixed, inputs tied low and outputs open%s" \
    [dict size $groups] [tcl::mathop::+ {*}[dict values $spare_count]] [join $kinds ", "] $taken]
}

set registers [dict create]
foreach inst $cells {
  set master [$inst getMaster]
  if {[dict exists $spare_flops [$inst getName]]} continue
  if {[$master findMTerm CLK] ne "NULL" && [$master findMTerm GCLK] eq "NULL"
      && ([$master findMTerm QN] ne "NULL" || [$master findMTerm Q] ne "NULL")} {
    dict set registers [$inst getName] $inst
  }
}
set chained [dict create]
set chain_failures 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set check "scan chain $chain"
  set expected_clock [expr {$chain == $ring_chain ? "ring_clk" : "clk"}]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  if {$scan_in eq "NULL" || [$block findBTerm "scan_out\[$chain\]"] eq "NULL"} {
    incr chain_failures
    fail $check "scan_in\[$chain\] or scan_out\[$chain\] is missing"
    continue
  }
  set loads [scan_loads [$scan_in getNet]]
  set length 0
  set last {}
  set ended 0
  while {1} {
    if {[llength $loads] != 1} {
      incr chain_failures
      set where [expr {$last eq {} ? "scan_in\[$chain\]" : [$last getName]}]
      fail $check "$where reaches [llength $loads] scan inputs or ports, not one (after $length flops)"
      break
    }
    lassign [lindex $loads 0] kind target
    if {$kind eq "port"} {
      if {$target ne "scan_out\[$chain\]"} {
        incr chain_failures
        fail $check "ends on port $target"
      } elseif {$length == 0} {
        incr chain_failures
        fail $check "holds no flops"
      } else {
        set ended 1
      }
      break
    }
    set name [$target getName]
    if {[dict exists $chained $name]} {
      incr chain_failures
      fail $check "$name is already on chain [dict get $chained $name]"
      break
    }
    dict set chained $name $chain
    incr length
    set last $target
    set clock [clock_root $target]
    if {$clock ne $expected_clock} {
      incr chain_failures
      fail $check "$name is clocked by $clock, not $expected_clock"
      break
    }
    set output [$target findITerm QN]
    if {$output eq "NULL"} {
      set output [$target findITerm Q]
    }
    set loads [scan_loads [$output getNet]]
  }
  if {$ended} {
    if {[first_stage $last $sync_first_stage]} {
      incr chain_failures
      fail $check "ends on the synchronizer stage [$last getName]"
    } else {
      puts [format "      chain %2d: %5d flops on %s, last %s" $chain $length $expected_clock \
        [$last getName]]
    }
  }
}
set unchained 0
foreach name [dict keys $registers] {
  if {![dict exists $chained $name]} {
    incr unchained
    if {$unchained <= 5} {
      fail "scan chains" "register $name is on no chain"
    }
  }
}
if {$unchained > 5} {
  fail "scan chains" "$unchained registers in all are on no chain"
}
if {$chain_failures == 0 && $unchained == 0} {
  pass "scan chains" "$chain_count chains hold all [dict size $registers] registers"
}

# Routing layers
set layer_failures 0
proc routing_level {name} {
  set layer [[ord::get_db_tech] findLayer $name]
  if {$layer eq "NULL"} {
    return -1
  }
  return [$layer getRoutingLevel]
}
foreach variable {MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
  if {![info exists ::env($variable)]} {
    incr layer_failures
    fail layers "$variable is not set"
  }
}
foreach variable {MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER MAX_CLK_ROUTING_LAYER
    IO_PLACER_H IO_PLACER_V} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} continue
  foreach name $::env($variable) {
    set level [routing_level $name]
    if {$level < 1 || $level > $top_signal_level} {
      incr layer_failures
      fail layers "$variable is $name, outside M1 to M$top_signal_level"
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      if {$level < 1 || $level > $top_signal_level} {
        incr layer_failures
        fail layers "port [$bterm getName] has a pin on [[$box getTechLayer] getName]"
      }
    }
  }
}
set supply_names {}
foreach bterm $supply_ports {
  lappend supply_names [$bterm getName]
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer ni $layers} {
        lappend layers $layer
      }
    }
  }
  if {[lsort $layers] ne [lsort $supply_layers]} {
    incr layer_failures
    fail layers "supply port [$bterm getName] has pins on {$layers}, not {$supply_layers}"
  }
}
if {[lsort $supply_names] ne {VDD VSS}} {
  incr layer_failures
  fail layers "supply ports are {$supply_names}, not VDD and VSS"
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[[$wire getTechLayer] getRoutingLevel] > $top_signal_level} {
        incr layer_failures
        fail layers "signal net [$net getName] has a special wire on [[$wire getTechLayer] getName]"
        break
      }
    }
  }
}
if {$layer_failures == 0} {
  pass layers "routing $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), signal pins within M1 to\
    M$top_signal_level, supply pins VDD and VSS on $supply_layers only"
}

if {$::failures > 0} {
  puts "Floorplan check: $::failures failures"
  exit 1
}
puts "Floorplan check: all passed"
exit 0
