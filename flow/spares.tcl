# Spare cell groups, before global placement

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Group contents, west to east. The kit has no MUX2, so the group's AO22x1
# with one of its inverters on the select serves as one. The flop's place is
# held by a blockage until flow/post_global_place.tcl adds it after scan
# stitching. The delay cell is the slowest buffer that the don't-use list
# leaves, because hold is the first thing a metal fix has to repair.
set spare_flop SDFHx1_ASAP7_75t_L
set spare_cells {
    tie TIELOx1_ASAP7_75t_L inv_0 INVx2_ASAP7_75t_L inv_1 INVx2_ASAP7_75t_L
    buf_0 BUFx2_ASAP7_75t_L buf_1 BUFx4_ASAP7_75t_L delay BUFx2_ASAP7_75t_R
    nand2_0 NAND2x1_ASAP7_75t_L nand2_1 NAND2x1_ASAP7_75t_L
    nor2_0 NOR2x1_ASAP7_75t_L nor2_1 NOR2x1_ASAP7_75t_L
    aoi22 AOI22x1_ASAP7_75t_L oai22 OAI22x1_ASAP7_75t_L mux2 AO22x1_ASAP7_75t_L
}

# Groups sit on a grid of 24.2 um by 96 rows (25.92 um), each at the free
# place nearest its point within 12 um. Places in a channel between two
# macros are left to the bank muxes, their clock gate clones and the macro
# clock buffers. Wherever the free rows are still more than 45 um from a
# group, one more group goes to the allowed place nearest the farthest point.
set pitch_x [expr {round(24.2 * $dbu)}]
set pitch_rows 96
set halo [expr {round(2.0 * $dbu)}]
set max_move [expr {round(12.0 * $dbu)}]
set channel [expr {round(20.0 * $dbu)}]
set reach [expr {round(45.0 * $dbu)}]

set flop_master [$db findMaster $spare_flop]
set masters {}
set group_width [$flop_master getWidth]
foreach {role cell} $spare_cells {
    set master [$db findMaster $cell]
    if {$master eq "NULL"} {
        utl::error FLW 980 "spares: no master $cell."
    }
    lappend masters $role $master
    incr group_width [$master getWidth]
}

# Macros with their halos
set ::spare_keepouts {}
set ::spare_macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend ::spare_macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lappend ::spare_keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}

proc in_keepout {x0 y0 x1 y1} {
    foreach box $::spare_keepouts {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
            return 1
        }
    }
    return 0
}

# Fixed cells (the taps) by row
set ::spare_occupied [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isFixed]} continue
    set box [$inst getBBox]
    dict lappend ::spare_occupied [$box yMin] [list [$box xMin] [$box xMax]]
}

proc free_span {y x0 x1} {
    if {![dict exists $::spare_occupied $y]} {
        return 1
    }
    foreach span [dict get $::spare_occupied $y] {
        if {$x0 < [lindex $span 1] && [lindex $span 0] < $x1} {
            return 0
        }
    }
    return 1
}

# Rows by their lower edge. Rows are split around the macros, so one edge
# can hold several.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set ::spare_rows [dict create]
foreach row [$block getRows] {
    dict lappend ::spare_rows [[$row getBBox] yMin] $row
}

# A box lies in a channel when two macros are closer to it than half the
# channel width, as between facing macros and where their gaps cross.
proc in_channel {x0 y0 x1 y1} {
    set near 0
    set reach [expr {$::channel / 2}]
    foreach box $::spare_macros {
        lassign $box bx0 by0 bx1 by1
        set dx [expr {max($bx0 - $x1, $x0 - $bx1, 0)}]
        set dy [expr {max($by0 - $y1, $y0 - $by1, 0)}]
        if {max($dx, $dy) < $reach && [incr near] > 1} {
            return 1
        }
    }
    return 0
}

# The allowed place nearest a point within a distance, or none
proc group_place {px py width max_move {channels 0}} {
    set best {}
    set best_distance 0
    set step [expr {round(0.5 * $::dbu)}]
    dict for {y segments} $::spare_rows {
        foreach row $segments {
            set box [$row getBBox]
            set height [$box dy]
            set dy [expr {abs($y + $height / 2 - $py)}]
            if {$dy > $max_move} continue
            set site_width [[$row getSite] getWidth]
            set low [expr {max([$box xMin], $px - $width / 2 - ($max_move - $dy))}]
            set high [expr {min([$box xMax] - $width, $px - $width / 2 + ($max_move - $dy))}]
            for {set candidate $low} {$candidate <= $high} {incr candidate $step} {
                set x [expr {[$box xMin] + ($candidate - [$box xMin]) / $site_width * $site_width}]
                set distance [expr {abs($x + $width / 2 - $px) + $dy}]
                if {$best ne {} && $distance >= $best_distance} continue
                set x1 [expr {$x + $width}]
                set y1 [expr {$y + $height}]
                if {![free_span $y $x $x1] || [in_keepout $x $y $x1 $y1] || (!$channels && [in_channel $x $y $x1 $y1])} continue
                set best [list $x $y [$row getOrient]]
                set best_distance $distance
            }
        }
    }
    return $best
}

# One group, with its flop's place held
proc place_group {place} {
    set block [ord::get_db_block]
    set row_height $::spare_row_height
    lassign $place x y orient
    set prefix [format "spare_%02d" [llength $::spare_ties]]

    set flop_x1 [expr {$x + [$::spare_flop_master getWidth]}]
    odb::dbBlockage_create $block $x $y $flop_x1 [expr {$y + $row_height}]
    set x $flop_x1

    set low [odb::dbNet_create $block ${prefix}_low]
    foreach {role master} $::spare_masters {
        set inst [odb::dbInst_create $block $master ${prefix}_$role]
        if {$role eq "tie"} {
            [$inst findITerm L] connect $low
            lappend ::spare_ties [list [expr {$x + [$master getWidth] / 2}] [expr {$y + $row_height / 2}]]
        } else {
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect $low
                }
            }
        }
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        lappend ::spare_instances $inst
        incr x [$master getWidth]
    }
    dict lappend ::spare_occupied $y [list [lindex $place 0] $x]
}

# Grid
set ::dbu $dbu
set ::channel $channel
set ::spare_row_height $row_height
set ::spare_flop_master $flop_master
set ::spare_masters $masters
set ::spare_ties {}
set ::spare_instances {}
set core [$block getCoreArea]
set pitch_y [expr {$pitch_rows * $row_height}]
for {set py [expr {[$core yMin] + $pitch_y / 2}]} {$py < [$core yMax]} {incr py $pitch_y} {
    for {set px [expr {[$core xMin] + $pitch_x / 2}]} {$px < [$core xMax]} {incr px $pitch_x} {
        set place [group_place $px $py $group_width $max_move]
        if {$place ne {}} {
            place_group $place
        }
    }
}
set grid_groups [llength $::spare_ties]

# Reach
# The rows outside the macros, halos included, are sampled every 3 um on every
# second row. The sample farthest from any group gets a group of its own until
# every sample is within reach.
set samples {}
set sample_step [expr {round(3.0 * $dbu)}]
set row_index 0
dict for {y segments} $::spare_rows {
    if {[incr row_index] % 2} continue
    foreach row $segments {
        set box [$row getBBox]
        for {set x [$box xMin]} {$x < [$box xMax]} {incr x $sample_step} {
            set inside 0
            foreach macro $::spare_macros {
                lassign $macro bx0 by0 bx1 by1
                if {$x >= $bx0 && $x < $bx1 && $y >= $by0 && $y < $by1} {
                    set inside 1
                    break
                }
            }
            if {!$inside} {
                lappend samples [list $x [expr {$y + $row_height / 2}]]
            }
        }
    }
}
set in_channels 0
for {set round 0} {$round < 40} {incr round} {
    set farthest {}
    set farthest_distance -1
    foreach sample $samples {
        lassign $sample sx sy
        set nearest {}
        foreach tie $::spare_ties {
            set distance [expr {abs([lindex $tie 0] - $sx) + abs([lindex $tie 1] - $sy)}]
            if {$nearest eq {} || $distance < $nearest} {
                set nearest $distance
            }
        }
        if {$nearest > $farthest_distance} {
            set farthest_distance $nearest
            set farthest $sample
        }
    }
    if {$farthest_distance <= $reach} break
    # A point that only a place in a channel reaches gets one there.
    set place [group_place {*}$farthest $group_width $reach]
    if {$place eq {}} {
        set place [group_place {*}$farthest $group_width $reach 1]
        incr in_channels
    }
    if {$place eq {}} {
        utl::error FLW 982 [format "spares: no place within %.1f um of (%.1f, %.1f)." \
            [expr {$reach / double($dbu)}] [expr {[lindex $farthest 0] / double($dbu)}] \
            [expr {[lindex $farthest 1] / double($dbu)}]]
    }
    place_group $place
}
if {$farthest_distance > $reach} {
    utl::error FLW 983 "spares: free rows still [expr {$farthest_distance / double($dbu)}] um from any group."
}

# Repair and buffer removal pass over dont_touch cells. So does global_connect,
# which therefore comes first.
global_connect
set groups [llength $::spare_ties]
set spares $::spare_instances
foreach inst $spares {
    $inst setDoNotTouch 1
}
utl::info FLW 981 [format "spares: %d groups, %d of them for reach (%d in a channel), %d cells placed and %d flop places held; free rows within %.1f um of a group." \
    $groups [expr {$groups - $grid_groups}] $in_channels [llength $spares] $groups [expr {$farthest_distance / double($dbu)}]]
