# SLVT share of the standard-cell instances

# A lower limit may be given to tighten the check, never a higher one.
set limit_pct 28.0
if {[info exists ::env(VT_SHARE_LIMIT_PCT)]} {
  if {$::env(VT_SHARE_LIMIT_PCT) > $limit_pct} {
    puts "FAIL  vt share: VT_SHARE_LIMIT_PCT $::env(VT_SHARE_LIMIT_PCT) is above $limit_pct"
    exit 1
  }
  set limit_pct $::env(VT_SHARE_LIMIT_PCT)
}

if {[info exists ::env(VT_SHARE_ODB)]} {
  set odb_file $::env(VT_SHARE_ODB)
} elseif {[info exists ::env(RESULTS_DIR)]} {
  set odb_file $::env(RESULTS_DIR)/6_final.odb
} else {
  puts "FAIL  vt share: neither VT_SHARE_ODB nor RESULTS_DIR is set"
  exit 1
}
if {![file readable $odb_file]} {
  puts "FAIL  vt share: $odb_file is missing"
  exit 1
}
puts "Database: $odb_file"
read_db $odb_file
set block [ord::get_db_block]

# Count by flavour
# Fill, decap and tap cells carry a flavour suffix too, but switch nothing, so
# they are counted apart and left out of the share.
set physical_types {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}
set count [dict create LVT 0 RVT 0 SLVT 0 other 0]
set physical 0
set macros 0
set others {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr macros
    continue
  }
  if {[$master getType] in $physical_types} {
    incr physical
    continue
  }
  set name [$master getName]
  switch -glob -- $name {
    *_SL { dict incr count SLVT }
    *_L { dict incr count LVT }
    *_R { dict incr count RVT }
    default {
      dict incr count other
      if {$name ni $others} {
        lappend others $name
      }
    }
  }
}

set total [tcl::mathop::+ {*}[dict values $count]]
foreach flavour {LVT RVT SLVT other} {
  set number [dict get $count $flavour]
  set share [expr {$total > 0 ? 100.0 * $number / $total : 0.0}]
  puts [format "  %-6s %8d  %6.2f%%" $flavour $number $share]
}
puts [format "  %-6s %8d" total $total]
puts "  not counted: $physical fill, decap and tap cells, $macros macros"
if {[llength $others] > 0} {
  puts "  masters of no known flavour: [lrange $others 0 9]"
}

if {$total == 0} {
  puts "FAIL  vt share: no standard cells in the database"
  exit 1
}
set slvt_pct [expr {100.0 * [dict get $count SLVT] / $total}]
if {$slvt_pct > $limit_pct} {
  puts [format "FAIL  vt share: SLVT is %.2f%% of %d instances, over %.1f%%" $slvt_pct $total $limit_pct]
  exit 1
}
puts [format "PASS  vt share: SLVT is %.2f%% of %d instances, within %.1f%%" $slvt_pct $total $limit_pct]
exit 0
