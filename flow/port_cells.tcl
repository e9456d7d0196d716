# Port buffers beside their pins
#
# Global placement puts each port buffer between its pin and its logic, often
# beside the logic, so the port net ran along the die edge (64 um for
# hreq_valid in runs/051), where extraction finds far less coupling than the
# estimate. Each port's buffer is moved to the row next to its pin instead;
# the long wire, if any, is then an inside net from the buffer to the logic.
# Detailed placement legalizes them.

set block [ord::get_db_block]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc port_cell {bterm} {
  set net [$bterm getNet]
  set cells {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend cells $inst
    } else {
      return NULL
    }
  }
  if {[llength $cells] != 1} {
    return NULL
  }
  return [lindex $cells 0]
}

set moved 0
set skipped {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND CLOCK}} continue
  set buffer [port_cell $bterm]
  if {$buffer eq "NULL"} {
    lappend skipped [$bterm getName]
    continue
  }
  if {[$buffer getPlacementStatus] in {FIRM LOCKED COVER}} continue

  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2 - [[$buffer getMaster] getWidth] / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2 - $row_height / 2}]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - $row_height)}]
  $buffer setLocation $x $y
  incr moved
}
utl::info FLW 960 "$moved port buffers moved beside their pins, [llength $skipped] ports without a buffer of their own."
if {[llength $skipped]} {
  utl::info FLW 961 "ports without a buffer of their own: [lrange $skipped 0 19]"
}

proc register_cell {inst} {
  return [regexp {^(SDF|DFF|ASYNC_DFF)} [[$inst getMaster] getName]]
}

# Input pins on the output nets of an instance, without the instance itself
proc output_loads {inst} {
  set loads {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal] && [$load getInst] ne $inst} {
        lappend loads $load
      }
    }
  }
  return $loads
}

# A register behind this pin's cell on its data input, or ""
proc data_register {iterm} {
  set inst [$iterm getInst]
  if {[register_cell $inst]} {
    return [expr {[[$iterm getMTerm] getName] eq "D" ? $inst : ""}]
  }
  return ""
}

# Reset synchronizers at their pins
# The reset ports are asynchronous, so the first stage of each synchronizer and
# the test bypass beside it go next to the port buffer, inward from the pin.
# Left where global placement put them, 20 um of wire from the buffer along
# the die edge made the reset path read 12% slow against extraction.
set placed_loads 0
foreach port {rst_n ring_rst_n} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} continue
  set buffer [port_cell $bterm]
  if {$buffer eq "NULL"} {
    utl::warn FLW 903 "$port has no buffer of its own, so its synchronizer stays in place."
    continue
  }
  lassign [$buffer getLocation] x y
  set inward [expr {$x > ([$core xMin] + [$core xMax]) / 2 ? -1 : 1}]
  set offset [expr {$inward < 0 ? 0 : [[$buffer getMaster] getWidth]}]
  set loads [lmap iterm [[[$buffer findITerm Y] getNet] getITerms] {
    expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}
  }]
  if {[llength $loads] > 4} {
    utl::warn FLW 905 "$port drives [llength $loads] cells behind its buffer, so they stay in place."
    continue
  }
  # The second stage follows its first stage, through at most one inverter
  # or buffer, so that a metastable first stage keeps its short hop. In
  # runs/059 the second stages sat 39.3 um (core) and 22.0 um (ring) from
  # their first stages, pulled toward the reset's fanout, which had 161.6 ps
  # of setup slack at SS behind the core's second stage.
  set followers {}
  foreach load $loads {
    if {![register_cell $load]} continue
    foreach pin [output_loads $load] {
      set next [$pin getInst]
      if {[data_register $pin] ne ""} {
        lappend followers $next
      } elseif {![register_cell $next] && [llength [output_loads $next]] == 1 &&
                [data_register [lindex [output_loads $next] 0]] ne ""} {
        lappend followers $next [data_register [lindex [output_loads $next] 0]]
      }
    }
  }
  foreach load [concat $loads $followers] {
    if {[$load getPlacementStatus] in {FIRM LOCKED COVER}} continue
    set width [[$load getMaster] getWidth]
    if {$inward < 0} {
      incr offset $width
      set load_x [expr {$x - $offset}]
    } else {
      set load_x [expr {$x + $offset}]
      incr offset $width
    }
    $load setLocation $load_x $y
    incr placed_loads
  }
}
utl::info FLW 904 "$placed_loads reset synchronizer cells moved beside their port buffers, second stages with them."
