# Cell counts of a database, by the kind of cell that the flow adds
#
# Run with CELL_COUNTS_ODB set to a database: openroad -exit -no_init
# scripts/cell_counts.tcl. The repair's RSZ-0032 message undercounts the hold
# buffers that it inserts, so the documents count them here, as the instances
# whose names the repair gives them (hold and a number). Spare cells are named
# spare_ by flow/spares.tcl; physical cells (fill, decap, tap) are left out of
# the instance count, and the macros are counted apart. Registers are the
# flops (DFF and SDF cells), spare flops included.

if {![info exists ::env(CELL_COUNTS_ODB)] || ![file readable $::env(CELL_COUNTS_ODB)]} {
  puts "FAIL  cell counts: no readable database in CELL_COUNTS_ODB"
  exit 1
}
read_db $::env(CELL_COUNTS_ODB)
set block [ord::get_db_block]
set counts [dict create instances 0 macros 0 registers 0 clock_gates 0 clock 0 hold 0 spare 0 physical 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isFiller] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}
      || [string match -nocase "*DECAP*" [$master getName]] || [string match -nocase "*TAPCELL*" [$master getName]]} {
    dict incr counts physical
    continue
  }
  if {[$master isBlock]} {
    dict incr counts macros
    continue
  }
  dict incr counts instances
  if {[regexp {^hold[0-9]+$} $name]} {
    dict incr counts hold
  } elseif {[string match "spare_*" $name]} {
    dict incr counts spare
  } elseif {[regexp {^(clkbuf|clkdrv|clk_root|clkload)} $name]} {
    dict incr counts clock
  }
  if {[regexp {^(DFF|SDF)} [$master getName]]} {
    dict incr counts registers
  } elseif {[string match "ICG*" [$master getName]]} {
    dict incr counts clock_gates
  }
}
puts "Database: $::env(CELL_COUNTS_ODB)"
dict for {key value} $counts {
  puts [format "%-10s %d" $key $value]
}
