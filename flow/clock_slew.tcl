# Clock pin slew at TT on the tree or global route database, in a session of
# its own
#
# Sign-off holds every register clock pin to 60 ps at TT, a corner that the
# repair sessions do not load, and release 1.1 came to 59.5 ps (runs/055).
# The tree stage aims at 48 ps at TT with its wires estimated from
# placement, and the global route at 50 ps with its routes: routing and
# extraction moved the worst pin of runs/055 by up to 5.3 ps (60.9 ps on the
# tree database, 55.6 ps on the global route and 59.5 ps at sign-off), and
# the final database is to meet 54 ps. The session names the worst pins with
# their drivers (cell, loads, span of the loads), warns over the aim and
# fails the stage over 54 ps on the tree and 56 ps on the global route.
# Run with CORNERS=typ and CLOCK_SLEW_STAGE=cts or grt.

source $::env(SCRIPTS_DIR)/load.tcl
source [file dirname [info script]]/clock_sizes.tcl
if {$::env(CLOCK_SLEW_STAGE) eq "cts"} {
    load_design 4_cts.odb 4_cts.sdc
    estimate_parasitics -placement
    set clock_slew_target 48.0
    set clock_slew_limit 54.0
} else {
    load_design 5_1_grt.odb 5_1_grt.sdc
    source $::env(FASTROUTE_TCL)
    estimate_parasitics -global_routing
    set clock_slew_target 50.0
    set clock_slew_limit 56.0
}

set rows {}
foreach pin [all_registers -clock_pins] {
    lappend rows [list [get_property $pin slew_max] $pin]
}
if {![llength $rows]} {
    utl::error FLW 919 "clock slew: no register clock pin."
}
set rows [lsort -real -decreasing -index 0 $rows]
set over_target 0
set over_limit 0
foreach row $rows {
    if {[lindex $row 0] > $clock_slew_target} { incr over_target }
    if {[lindex $row 0] > $clock_slew_limit} { incr over_limit }
}
foreach row [lrange $rows 0 4] {
    lassign $row slew pin
    set net [[sta::sta_to_db_pin $pin] getNet]
    set driver [[$net getFirstOutput] getInst]
    set points {}
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        incr loads
        lappend points [[$iterm getInst] getLocation]
    }
    utl::info FLW 957 [format "clock slew: %.1f ps at TT at %s, driver %s (%s), %d loads over %.1f um." \
        $slew [get_full_name $pin] [$driver getName] [[$driver getMaster] getName] $loads \
        [expr {[cluster_extent $points] / 1000.0}]]
}
utl::info FLW 958 [format "clock slew: worst %.1f ps at TT over %d clock pins, %d over the stage's aim of %.0f ps, %d over the limit of %.0f ps." \
    [lindex $rows 0 0] [llength $rows] $over_target $clock_slew_target $over_limit $clock_slew_limit]
if {$over_target} {
    utl::warn FLW 959 "clock slew: $over_target clock pins over the stage's aim of $clock_slew_target ps at TT."
}
if {$over_limit} {
    utl::error FLW 954 "clock slew: $over_limit clock pins over $clock_slew_limit ps at TT."
}
