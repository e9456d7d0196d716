# Copy of the clock-tree database with one fakeram_256x64 clock pin left open

read_db $::env(GOOD_ODB)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
  set pin [$inst findITerm clk]
  puts "Disconnecting [$inst getName]/clk from [[$pin getNet] getName]"
  $pin disconnect
  write_db $::env(BAD_ODB)
  exit 0
}
puts "No fakeram_256x64 in $::env(GOOD_ODB)"
exit 1
