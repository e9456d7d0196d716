# Copy of a placed database with one inverter swapped for INVxp67 and one buffer for HB1xp67

read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
set db [ord::get_db]

set swaps {INVx1_ASAP7_75t_R INVxp67_ASAP7_75t_R BUFx2_ASAP7_75t_L HB1xp67_ASAP7_75t_L}
foreach {from to} $swaps {
  set target [$db findMaster $to]
  if {$target eq "NULL"} {
    puts "no master $to"
    exit 1
  }
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {[[$inst getMaster] getName] eq $from && ![$inst isDoNotTouch]} {
      $inst swapMaster $target
      puts "swapped [$inst getName] to $to"
      break
    }
  }
}

write_db $::env(BAD_ODB)
