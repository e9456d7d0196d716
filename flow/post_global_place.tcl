# After global placement

source [file join [file dirname [info script]] scan_stitch.tcl]

# Spare flops
# scan_stitch.tcl takes every SDF cell into a chain, so the spare flops are
# added only now, each in the place west of its group's tie that
# flow/spares.tcl held with a blockage.
set block [ord::get_db_block]
set master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_L]
set held [dict create]
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    dict set held "[$box xMin] [$box yMin]" $blockage
}

set flops 0
foreach tie [$block getInsts] {
    if {![regexp {^(spare_[0-9]+)_tie$} [$tie getName] -> prefix]} continue
    lassign [$tie getLocation] x y
    set x [expr {$x - [$master getWidth]}]
    if {![dict exists $held "$x $y"]} {
        utl::error FLW 985 "spares: no place held for ${prefix}_flop."
    }
    odb::dbBlockage_destroy [dict get $held "$x $y"]
    dict unset held "$x $y"

    set flop [odb::dbInst_create $block $master ${prefix}_flop]
    set low [$block findNet ${prefix}_low]
    foreach pin {CLK D SE SI} {
        [$flop findITerm $pin] connect $low
    }
    $flop setOrient [$tie getOrient]
    $flop setLocation $x $y
    $flop setPlacementStatus FIRM
    incr flops
}
if {[dict size $held]} {
    utl::error FLW 986 "spares: [dict size $held] blockages left without a spare flop."
}
global_connect
utl::info FLW 987 "spares: $flops spare flops added outside the chains, clock and inputs tied low."

source [file join [file dirname [info script]] port_cells.tcl]
