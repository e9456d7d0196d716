# Clock gate and cluster driver sizes and clusters by location, shared by the
# tree, balance and repair sessions

# Clusters of two or more registers span at most this much (database units).
set ::cluster_span 20000

set ::driver_ladders {
    gate {ICGx2 ICGx3 ICGx4 ICGx5}
    buffer {BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f}
}

proc cluster_extent {points} {
    set xs [lsort -integer [lmap point $points {lindex $point 0}]]
    set ys [lsort -integer [lmap point $points {lindex $point 1}]]
    return [expr {max([lindex $xs end] - [lindex $xs 0], [lindex $ys end] - [lindex $ys 0])}]
}

# Smallest size for a clock pin slew under 60 ps at TT
# The count sets the size. Clusters of two or three registers may still
# spread over 45 um, which took ICGx2 to 74 ps at TT, so they go one size up
# for each ::cluster_span of extent.
proc driver_size {kind count extent} {
    set index [expr {$count <= 8 ? 0 : $count <= 16 ? 1 : 2}]
    incr index [expr {min(2, $extent / $::cluster_span)}]
    set ladder [dict get $::driver_ladders $kind]
    return [lindex $ladder [expr {min($index, [llength $ladder] - 1)}]]
}

# Split a list of {iterm x y} into k groups of nearly equal size, by halving
# along the longer side of the group's box.
proc gate_clusters {sinks k} {
    if {$k <= 1} {
        return [list $sinks]
    }
    set xs [lmap s $sinks {lindex $s 1}]
    set ys [lmap s $sinks {lindex $s 2}]
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set width [expr {[lindex $xs end] - [lindex $xs 0]}]
    set height [expr {[lindex $ys end] - [lindex $ys 0]}]
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis $sinks]
    set k1 [expr {$k / 2}]
    set k2 [expr {$k - $k1}]
    set n1 [expr {int(round(double([llength $sorted]) * $k1 / $k))}]
    return [concat \
        [gate_clusters [lrange $sorted 0 [expr {$n1 - 1}]] $k1] \
        [gate_clusters [lrange $sorted $n1 end] $k2]]
}

# Early branches of the tree
# A branch buffer of the tree (clkbuf_*, the macro clock buffers aside) whose
# clusters all arrive before a limit moves one flavour slower (SLVT, LVT,
# RVT), which keeps its footprint, its pins and its wires. Only the topmost
# such buffer of a branch moves in a call, so that a branch is not slowed
# twice over. The cluster drivers alone could not close the gap: on the
# balanced tree of runs/059 the leaf buffers above the earliest clusters
# arrived 224 ps at SS and those above the latest 256 ps, and the earliest
# clusters' drivers were already at their smallest size in RVT.
# arrivals: cluster driver name to the earliest and latest arrival of its
# sinks in ps (the mean twice, where the mean is read); a branch moves if its
# latest is under limit and its earliest under early_limit.
# Returns the number of buffers moved.
proc slow_early_branches {arrivals limit {early_limit 1e30}} {
    set block [ord::get_db_block]
    set latest [dict create]
    set earliest [dict create]
    set parent [dict create]
    dict for {name span} $arrivals {
        lassign $span early arrival
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        set guard 0
        while {[incr guard] < 32} {
            set input [$inst findITerm A]
            if {$input eq "NULL"} {
                set input [$inst findITerm CLK]
            }
            if {$input eq "NULL" || [$input getNet] eq "NULL" || [[$input getNet] getFirstOutput] eq "NULL"} break
            set up [[[$input getNet] getFirstOutput] getInst]
            set up_name [$up getName]
            if {![string match clkbuf_* $up_name] || [string match clkbuf_macro_* $up_name]} break
            dict set parent [$inst getName] $up_name
            if {![dict exists $latest $up_name] || [dict get $latest $up_name] < $arrival} {
                dict set latest $up_name $arrival
            }
            if {![dict exists $earliest $up_name] || [dict get $earliest $up_name] > $early} {
                dict set earliest $up_name $early
            }
            set inst $up
        }
    }
    set slower [dict create]
    dict for {name arrival} $latest {
        if {$arrival >= $limit || [dict get $earliest $name] >= $early_limit} continue
        set inst [$block findInst $name]
        # A buffer that clocks a register or macro of its own is left alone,
        # since that sink is not among the arrivals.
        set own_sink 0
        foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
            if {[$iterm isInputSignal] && ![regexp {^(BUF|ICG)} [[[$iterm getInst] getMaster] getName]]} {
                set own_sink 1
            }
        }
        if {$own_sink} continue
        set master [[$inst getMaster] getName]
        if {![regexp {^(.*)_ASAP7_75t_(SL|L)$} $master -> base flavour]} continue
        dict set slower $name ${base}_ASAP7_75t_[dict get {SL L L R} $flavour]
    }
    set moved 0
    dict for {name master} $slower {
        set topmost 1
        set up $name
        while {[dict exists $parent $up]} {
            set up [dict get $parent $up]
            if {[dict exists $slower $up]} {
                set topmost 0
                break
            }
        }
        if {!$topmost} continue
        set cell [[ord::get_db] findMaster $master]
        if {$cell eq "NULL"} {
            utl::error FLW 935 "clock branches: no master $master."
        }
        [$block findInst $name] swapMaster $cell
        incr moved
    }
    return $moved
}
