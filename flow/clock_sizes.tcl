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
