# Scan chain stitching by location, after global placement
# Chains 0 to 14 take the clk registers and chain 15 the ring_clk registers,
# so no chain crosses clocks and no lockup latch is needed. Each chain's
# registers lie in a band across the die. The scan ports are all on the east
# edge, so a chain runs west through the lower half of its band and back east
# through the upper half, and both its ends lie near the east edge.

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core_chains 15

# Serpentine bands of 16 rows
set band_height 4.32
array unset ::source_by_net

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return $bterm
        }
    }
    return NULL
}

proc input_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
    error "scan stitch: [$inst getName] has no input"
}

# The port or register that drives a pin, looking through buffers, inverters
# and clock gates. Results are kept by net, since a clock net before the tree
# has thousands of loads.
proc source_of {iterm} {
    global source_by_net
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return ""
    }
    if {[info exists source_by_net($net)]} {
        return $source_by_net($net)
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
        set found ""
    } elseif {[string match *dbBTerm $driver]} {
        set found [$driver getName]
    } else {
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set found [source_of [$inst findITerm CLK]]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set found [source_of [input_of $inst]]
        } else {
            set found $inst
        }
    }
    set source_by_net($net) $found
    return $found
}

# Registers by clock
set domain [dict create clk {} ring_clk {}]
set clock_of [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match SDF* $master]} continue
    if {[string match SDFL* $master]} {
        error "scan stitch: [$inst getName] is a falling-edge flop, which the chains do not provide for"
    }
    set clock [source_of [$inst findITerm CLK]]
    if {![dict exists $domain $clock]} {
        error "scan stitch: [$inst getName] is clocked from '$clock', not from clk or ring_clk"
    }
    dict lappend domain $clock $inst
    dict set clock_of $inst $clock
}

# A synchronizer's first stage takes its D from the other clock or a reset pin.
# A chain must not end on one, because the scan output would then load it.
proc first_stage {inst clock_of} {
    set origin [source_of [$inst findITerm D]]
    if {$origin in {rst_n ring_rst_n}} {
        return 1
    }
    if {[dict exists $clock_of $origin]} {
        return [expr {[dict get $clock_of $origin] ne [dict get $clock_of $inst]}]
    }
    return 0
}

proc location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Serpentine through bands of the given height, west to east in even bands
proc serpentine {insts band} {
    set keyed {}
    foreach inst $insts {
        lassign [location $inst] x y
        set row [expr {int($y / $band)}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $entry 2]
    }
    return $ordered
}

# Chains
# Up to release 1.2 the chains were vertical strips, and the legs from the
# western strips to their ports crossed the die (six repeaters on the way to
# scan_out[3]), which put both scan_out paths among the 200 worst setup paths.
set band [expr {round($band_height * $dbu)}]
set core_registers {}
foreach inst [dict get $domain clk] {
    lappend core_registers [list [lindex [location $inst] 1] $inst]
}
set core_registers [lmap entry [lsort -integer -index 0 $core_registers] {lindex $entry 1}]
set count [llength $core_registers]
if {$count < 2 * $core_chains} {
    error "scan stitch: only $count clk registers"
}
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $count / $core_chains}]
    set last [expr {($chain + 1) * $count / $core_chains - 1}]
    set members [lrange $core_registers $first $last]
    set middle [expr {[llength $members] / 2}]
    set outward [lmap inst [lrange $members 0 [expr {$middle - 1}]] {
        list [lindex [location $inst] 0] $inst
    }]
    set homeward [lmap inst [lrange $members $middle end] {
        list [lindex [location $inst] 0] $inst
    }]
    lappend chains [concat \
        [lmap entry [lsort -integer -decreasing -index 0 $outward] {lindex $entry 1}] \
        [lmap entry [lsort -integer -increasing -index 0 $homeward] {lindex $entry 1}]]
}
if {![llength [dict get $domain ring_clk]]} {
    error "scan stitch: no ring_clk registers"
}
lappend chains [serpentine [dict get $domain ring_clk] $band]

# Move the last register that is not a first stage to the end of its chain.
set ends_moved 0
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set members [lindex $chains $chain]
    if {![first_stage [lindex $members end] $clock_of]} continue
    for {set index [expr {[llength $members] - 2}]} {$index >= 0} {incr index -1} {
        if {![first_stage [lindex $members $index] $clock_of]} break
    }
    if {$index < 0} {
        error "scan stitch: chain $chain holds only synchronizer first stages"
    }
    set tail [lindex $members $index]
    set members [concat [lreplace $members $index $index] [list $tail]]
    lset chains $chain $members
    incr ends_moved
}

# The net on a register's QN, created where the output was unused
proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]"]
        $iterm connect $net
    }
    return $net
}

# A plain LVT buffer at each scan port, placed on the core edge beside the pin,
# so that no port meets a flop directly. Where a macro is flush with that edge,
# detailed placement moves the buffer to the nearest free site.
proc port_buffer {bterm name} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
    set inst [odb::dbInst_create $block $master $name]
    set core [$block getCoreArea]
    set pin [$bterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2 - [$master getWidth] / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2 - [$master getHeight] / 2}]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

# The net from a scan input port's buffer to the first register
proc input_net {chain} {
    set block [ord::get_db_block]
    set port "scan_in\[$chain\]"
    set bterm [$block findBTerm $port]
    set outside [$bterm getNet]
    if {$outside eq "NULL"} {
        set outside [odb::dbNet_create $block $port]
        $bterm connect $outside
    }
    if {[llength [$outside getITerms]]} {
        error "scan stitch: $port already drives [llength [$outside getITerms]] pins"
    }
    set buffer [port_buffer $bterm scan_in_buffer_$chain]
    [$buffer findITerm A] connect $outside
    set net [odb::dbNet_create $block scan_in_buffered_$chain]
    [$buffer findITerm Y] connect $net
    return $net
}

# The scan output port is tied low until now, directly or through a buffer
# from synthesis. The tie and that buffer go, and the port buffer takes the
# last register's output.
proc connect_output {chain net} {
    set block [ord::get_db_block]
    set port "scan_out\[$chain\]"
    set bterm [$block findBTerm $port]
    set outside [$bterm getNet]
    set driver [driver_of $outside]
    set tied $outside
    set old_buffer NULL
    if {[string match *dbITerm $driver] && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]
            && [llength [$outside getITerms]] == 1} {
        set old_buffer [$driver getInst]
        set tied [[input_of $old_buffer] getNet]
        set driver [driver_of $tied]
    }
    if {![string match *dbITerm $driver] || ![string match TIELO* [[[$driver getInst] getMaster] getName]]} {
        error "scan stitch: $port is not tied low"
    }
    set tie [$driver getInst]

    # Tie and synthesis buffer
    if {$old_buffer ne "NULL"} {
        odb::dbInst_destroy $old_buffer
    }
    if {[llength [$tied getITerms]] == 1} {
        odb::dbInst_destroy $tie
        if {$tied ne $outside} {
            odb::dbNet_destroy $tied
        }
    } elseif {$tied eq $outside} {
        # A tie shared with other pins stays, and the port gets a net of its own.
        $bterm disconnect
        set outside [odb::dbNet_create $block "${port}_port"]
        $bterm connect $outside
    }

    set buffer [port_buffer $bterm scan_out_buffer_$chain]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $outside
}

# Stitch
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set net [input_net $chain]
    set length 0.0
    set previous ""
    foreach inst [lindex $chains $chain] {
        [$inst findITerm SI] connect $net
        set net [output_net $inst]
        if {$previous ne ""} {
            lassign [location $previous] x0 y0
            lassign [location $inst] x1 y1
            set length [expr {$length + (abs($x1 - $x0) + abs($y1 - $y0)) / $dbu}]
        }
        set previous $inst
    }
    connect_output $chain $net
    set members [lindex $chains $chain]
    puts $report [format "chain %2d  %-8s %5d registers  %8.0f um  first %s  last %s" $chain \
        [dict get $clock_of [lindex $members 0]] [llength $members] $length \
        [[lindex $members 0] getName] [[lindex $members end] getName]]
}
close $report

utl::info FLW 902 "Scan stitch: [llength [dict get $domain clk]] clk and [llength [dict get $domain ring_clk]] ring_clk registers in [llength $chains] chains, $ends_moved chain ends moved off a synchronizer first stage, a buffer at each of the [expr {2 * [llength $chains]}] scan ports."
