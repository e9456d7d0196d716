# Die and core outline of lookup_engine

# The stock floorplan session sizes and swaps cells after this hook, and
# sets no don't-use list of its own.
set_dont_use $::env(DONT_USE_CELLS)

# The outline is frozen in flow/config.mk (FLOORPLAN_OUTLINE, "die_width
# die_height core_width core_height" in um). Without it the core would follow
# the synthesized area at the figures below.
set utilization 0.54
set aspect_ratio 1.6

# Core edges sit on a 2.16 um grid, the least common multiple of the row height (0.27 um), the site
# width (0.054 um) and the M4 and M5 track pitch (0.048 um), so macros and pins can share one grid.
set grid 2.16
set core_margin 4.32

# Synthesized area
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set macro_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macro_count
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Outline
if {[info exists ::env(FLOORPLAN_OUTLINE)] && [llength $::env(FLOORPLAN_OUTLINE)] == 4} {
  lassign $::env(FLOORPLAN_OUTLINE) die_width die_height core_width core_height
  set source "frozen"
} else {
  set core_target [expr {($cell_area + $macro_area) / $utilization}]
  set core_height [expr {round(sqrt($core_target / $aspect_ratio) / $grid) * $grid}]
  set core_width [expr {round($core_height * $aspect_ratio / ($grid / 5)) * ($grid / 5)}]
  set die_width [expr {$core_width + 2 * $core_margin}]
  set die_height [expr {$core_height + 2 * $core_margin}]
  set source "derived"
}
set core_left [expr {($die_width - $core_width) / 2}]
set core_bottom [expr {($die_height - $core_height) / 2}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $core_left $core_bottom \
  [expr {$core_left + $core_width}] [expr {$core_bottom + $core_height}]]

puts "Outline ($source)"
puts [format "  standard cells     %10.1f um2" $cell_area]
puts [format "  macros (%2d)        %10.1f um2" $macro_count $macro_area]
puts [format "  core               %10.3f x %.3f um, %.1f um2" $core_width $core_height \
  [expr {$core_width * $core_height}]]
puts [format "  die                %10.3f x %.3f um" $die_width $die_height]
puts [format "  utilization        %10.2f %%" \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts [format "  aspect ratio       %10.3f" [expr {$core_width / $core_height}]]
