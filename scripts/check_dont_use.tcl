# Cells of a database against the kit's don't-use list
#
# Run from the flow (make check-dont-use) with DONT_USE_CHECK_ODB set to a
# database. Every logic cell whose master matches a pattern of DONT_USE_CELLS
# fails, but for the scan flops (SDF*) and clock gates (ICG*) that full scan
# and clock gating place by name. Fill, decap and tap cells are physical only
# and are not counted.

set needed {SDF* ICG*}

if {![info exists ::env(DONT_USE_CELLS)] || [llength $::env(DONT_USE_CELLS)] == 0} {
  puts "FAIL  dont_use: DONT_USE_CELLS is not set"
  exit 1
}
if {![info exists ::env(DONT_USE_CHECK_ODB)] || ![file readable $::env(DONT_USE_CHECK_ODB)]} {
  puts "FAIL  dont_use: no readable database in DONT_USE_CHECK_ODB"
  exit 1
}
read_db $::env(DONT_USE_CHECK_ODB)
set block [ord::get_db_block]

set barred [dict create]
set exempt [dict create]
set logic 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [$master isFiller] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}
      || [string match -nocase "*DECAP*" $name] || [string match -nocase "*TAPCELL*" $name]} {
    continue
  }
  incr logic
  set hit 0
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} {
      set hit 1
      break
    }
  }
  if {!$hit} continue
  set allowed 0
  foreach pattern $needed {
    if {[string match $pattern $name]} {
      set allowed 1
      break
    }
  }
  if {$allowed} {
    dict incr exempt $name
  } else {
    dict incr barred $name
  }
}

set total 0
dict for {name count} $barred {
  puts [format "FAIL  dont_use: %6d x %s" $count $name]
  incr total $count
}
set exempt_total 0
dict for {name count} $exempt {
  incr exempt_total $count
}
puts [format "INFO  dont_use: %d logic cells, %d scan flops and clock gates (%s) by name" $logic $exempt_total $needed]
if {$total > 0} {
  puts "FAIL  dont_use: $total cells of the list ($::env(DONT_USE_CELLS)) in [file tail $::env(DONT_USE_CHECK_ODB)]"
  exit 1
}
puts "PASS  dont_use: no cell of the list ($::env(DONT_USE_CELLS)) in [file tail $::env(DONT_USE_CHECK_ODB)] but the scan flops and clock gates"
