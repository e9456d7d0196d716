# Routing obstructions in the strips between the core and the die edge
#
# The strip between the core rows and the die edge (4.32 um on each side) holds
# no cells and no rails, so a wire that runs along it has nothing below it and
# little beside it, and extracts well under the estimate, whose capacitance per
# layer is fitted to wires over the core. On the final database of runs/047
# (record 048) the 64 um port net of hreq_valid ran on the M4 track next to
# the north edge at 6.86 fF extracted against 11.96 fF estimated, and every
# path over 5% in the correlation check started there. Each strip is therefore obstructed on the layers that run
# along its edge: M2, M4 and M6 on the north and south edges, M3, M5 and M7 on
# the west and east edges, all of them in the corners. The pins (M5 on north
# and south, M4 on west and east) cross their strip on a free layer, and the
# supply grid is built before this.

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set core [$block getCoreArea]

set strips [list \
    north {M2 M4 M6} [list [$die xMin] [$core yMax] [$die xMax] [$die yMax]] \
    south {M2 M4 M6} [list [$die xMin] [$die yMin] [$die xMax] [$core yMin]] \
    west {M3 M5 M7} [list [$die xMin] [$die yMin] [$core xMin] [$die yMax]] \
    east {M3 M5 M7} [list [$core xMax] [$die yMin] [$die xMax] [$die yMax]]]
set count 0
foreach {side layers box} $strips {
    lassign $box x0 y0 x1 y1
    if {$x1 <= $x0 || $y1 <= $y0} {
        utl::error FLW 980 "edge strips: the $side strip is empty; the core reaches the die edge."
    }
    foreach name $layers {
        set layer [$tech findLayer $name]
        if {$layer eq "NULL"} {
            utl::error FLW 981 "edge strips: no layer $name."
        }
        # A pin on an obstructed layer inside the strip could not be reached.
        foreach bterm [$block getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach pin_box [$bpin getBoxes] {
                    if {[$pin_box getTechLayer] ne $layer} continue
                    if {[$pin_box xMax] > $x0 && [$pin_box xMin] < $x1
                            && [$pin_box yMax] > $y0 && [$pin_box yMin] < $y1} {
                        utl::error FLW 982 "edge strips: pin [$bterm getName] lies on $name in the $side strip."
                    }
                }
            }
        }
        odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1
        incr count
    }
}
utl::info FLW 983 "edge strips: $count routing obstructions between the core and the die edge."
