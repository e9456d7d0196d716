# Copy of a database with LVT and RVT logic cells swapped to SLVT until half are SLVT

read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
set db [ord::get_db]

set logic {}
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  lappend logic $inst
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}

set swapped 0
foreach inst $logic {
  if {$slvt >= [llength $logic] / 2} break
  set name [[$inst getMaster] getName]
  if {![regsub {_(L|R)$} $name _SL faster]} continue
  set master [$db findMaster $faster]
  if {$master eq "NULL"} continue
  $inst swapMaster $master
  incr slvt
  incr swapped
}
puts "Swapped $swapped cells, $slvt of [llength $logic] are SLVT"
write_db $::env(BAD_ODB)
exit [expr {$swapped > 0 ? 0 : 1}]
