# Spare cell groups, before global placement

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Group contents, west to east. The kit has no MUX2, so the group's AO22x1
# with one of its inverters on the select serves as one. The flop's place is
# held by a blockage until flow/post_global_place.tcl adds it after scan
# stitching.
set spare_flop SDFHx1_ASAP7_75t_L
set spare_cells {
    tie TIELOx1 inv_0 INVx2 inv_1 INVx2 buf_0 BUFx2 buf_1 BUFx4
    nand2_0 NAND2x1 nand2_1 NAND2x1 nor2_0 NOR2x1 nor2_1 NOR2x1
    aoi22 AOI22x1 oai22 OAI22x1 mux2 AO22x1
}

# Grid pitch of 22 um in x and 88 rows (23.76 um) in y. 52 of its 84 points
# lie outside the macros and their halos, 676 spare instances in all, 1.1% of
# the 62,518 of runs/051.
set pitch_x [expr {round(22.0 * $dbu)}]
set pitch_rows 88
set halo [expr {round(2.0 * $dbu)}]

set flop_master [$db findMaster $spare_flop]
set masters {}
set group_width [$flop_master getWidth]
foreach {role cell} $spare_cells {
    set master [$db findMaster ${cell}_ASAP7_75t_L]
    if {$master eq "NULL"} {
        utl::error FLW 980 "spares: no master ${cell}_ASAP7_75t_L."
    }
    lappend masters $role $master
    incr group_width [$master getWidth]
}

# Macros with their halos
set ::spare_keepouts {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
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

# The place nearest a grid point, in the rows within four rows of it. Points
# in a macro or its halo get no group.
proc group_place {px py width} {
    if {[in_keepout $px $py [expr {$px + 1}] [expr {$py + 1}]]} {
        return {}
    }
    set best {}
    set best_distance 0
    dict for {y segments} $::spare_rows {
        foreach row $segments {
            set box [$row getBBox]
            set height [$box dy]
            if {abs($y + $height / 2 - $py) > 4 * $height} continue
            set site_width [[$row getSite] getWidth]
            set start [expr {$px - $width / 2}]
            set start [expr {[$box xMin] + ($start - [$box xMin]) / $site_width * $site_width}]
            set found 0
            for {set step 0} {!$found && $step * $site_width < 20000} {incr step} {
                foreach x [list [expr {$start + $step * $site_width}] [expr {$start - $step * $site_width}]] {
                    set x1 [expr {$x + $width}]
                    if {$x < [$box xMin] || $x1 > [$box xMax]} continue
                    if {![free_span $y $x $x1] || [in_keepout $x $y $x1 [expr {$y + $height}]]} continue
                    set distance [expr {abs($x + $width / 2 - $px) + abs($y + $height / 2 - $py)}]
                    if {$best eq {} || $distance < $best_distance} {
                        set best [list $x $y [$row getOrient]]
                        set best_distance $distance
                    }
                    set found 1
                    break
                }
            }
        }
    }
    return $best
}

# Groups
set core [$block getCoreArea]
set pitch_y [expr {$pitch_rows * $row_height}]
set groups 0
set spares {}
for {set py [expr {[$core yMin] + $pitch_y / 2}]} {$py < [$core yMax]} {incr py $pitch_y} {
    for {set px [expr {[$core xMin] + $pitch_x / 2}]} {$px < [$core xMax]} {incr px $pitch_x} {
        set place [group_place $px $py $group_width]
        if {$place eq {}} continue
        lassign $place x y orient
        set prefix [format "spare_%02d" $groups]

        # Flop place, filled after scan stitching
        set flop_x1 [expr {$x + [$flop_master getWidth]}]
        odb::dbBlockage_create $block $x $y $flop_x1 [expr {$y + $row_height}]
        set x $flop_x1

        set low [odb::dbNet_create $block ${prefix}_low]
        foreach {role master} $masters {
            set inst [odb::dbInst_create $block $master ${prefix}_$role]
            if {$role eq "tie"} {
                [$inst findITerm L] connect $low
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
            lappend spares $inst
            incr x [$master getWidth]
        }
        dict lappend ::spare_occupied $y [list [lindex $place 0] $x]
        incr groups
    }
}

# Repair and buffer removal pass over dont_touch cells. So does global_connect,
# which therefore comes first.
global_connect
foreach inst $spares {
    $inst setDoNotTouch 1
}
utl::info FLW 981 "spares: $groups groups, [llength $spares] cells placed and $groups flop places held."
