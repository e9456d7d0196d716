# Outline, macro, cell and pin boxes of a placed database, for placement_image.py

read_db $::env(IMAGE_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set out [open $::env(IMAGE_BOXES) w]

proc write_box {out kind box dbu} {
  puts $out [format "%s %.3f %.3f %.3f %.3f" $kind [expr {[$box xMin] / $dbu}] \
    [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}

write_box $out die [$block getDieArea] $dbu
write_box $out core [$block getCoreArea] $dbu

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set kind tap
  } elseif {[$master isSequential]} {
    set kind register
  } else {
    set kind cell
  }
  write_box $out $kind [$inst getBBox] $dbu
}

foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      write_box $out pin $box $dbu
    }
  }
}
close $out
