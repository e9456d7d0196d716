# Clock gates cloned to local clusters, before clock tree synthesis
#
# Synthesis gives each enable one clock gate, which drives 48 to 528
# registers spread over a unit. The tree builder then builds a tree of its own
# below each gate, 100 to 180 ps deep (runs/041, 044). Here each gate is
# replaced by clones with the same clock, enable and test enable, one for
# each local cluster of at most ::gate_cluster_size of its registers, placed
# at the middle of its cluster. A clone drives its registers directly, so the
# gated registers sit one gate below the tree's leaves, as the free registers
# sit one leaf buffer below them.
#
# Clones are logically the gate itself: every clone has the gate's three
# inputs, so that each register sees the same gated clock as before, and the
# test enable stays on scan_en.


# Clusters that spread over more than ::cluster_span are halved again. Halving
# by count alone let a cluster stretch up to 70 um along a macro channel, and
# its registers then missed the 60 ps clock pin slew at TT (runs/047). Small
# clusters are halved too: in runs/055 a clone of u_context_store.output_gate
# drove three registers over 86 um, and the far one set the worst clock pin
# slew of the block (59.5 ps at TT at sign-off, 60.9 ps on the tree database).
proc compact_clusters {clusters} {
    set result {}
    foreach cluster $clusters {
        set extent [cluster_extent [lmap sink $cluster {lrange $sink 1 2}]]
        if {$extent > $::cluster_span && [llength $cluster] >= 2} {
            lappend result {*}[compact_clusters [gate_clusters $cluster 2]]
        } else {
            lappend result $cluster
        }
    }
    return $result
}

proc cluster_master {kind cluster} {
    set extent [cluster_extent [lmap sink $cluster {lrange $sink 1 2}]]
    set name [driver_size $kind [llength $cluster] $extent]_ASAP7_75t_$::clock_vt
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        utl::error FLW 942 "no master $name."
    }
    return $master
}

proc clone_clock_gates {} {
    set block [ord::get_db_block]
    set gates {}
    foreach inst [$block getInsts] {
        if {[$inst findITerm GCLK] ne "NULL"} {
            lappend gates $inst
        }
    }
    set clones 0
    foreach gate $gates {
        set gclk_net [[$gate findITerm GCLK] getNet]
        set sinks {}
        foreach iterm [$gclk_net getITerms] {
            if {![$iterm isInputSignal]} continue
            lassign [[$iterm getInst] getLocation] x y
            lappend sinks [list $iterm $x $y]
        }
        set count [llength $sinks]
        if {$count == 0} {
            utl::error FLW 940 "clock gate [$gate getName] drives nothing."
        }
        set k [expr {($count + $::gate_cluster_size - 1) / $::gate_cluster_size}]
        set clusters [compact_clusters [gate_clusters $sinks $k]]
        set inputs {}
        foreach pin {CLK ENA SE} {
            set net [[$gate findITerm $pin] getNet]
            if {$net eq "NULL"} {
                utl::error FLW 941 "clock gate [$gate getName] has no net on $pin."
            }
            lappend inputs $pin $net
        }
        set index 0
        foreach cluster $clusters {
            set x 0
            set y 0
            foreach sink $cluster {
                incr x [lindex $sink 1]
                incr y [lindex $sink 2]
            }
            set n [llength $cluster]
            set x [expr {$x / $n}]
            set y [expr {$y / $n}]
            set master [cluster_master gate $cluster]
            if {$index == 0} {
                # The gate itself serves the first cluster.
                set inst $gate
                if {[[$inst getMaster] getName] ne [$master getName]} {
                    $inst swapMaster $master
                }
                set net $gclk_net
            } else {
                set name "[$gate getName]_clone_$index"
                set inst [odb::dbInst_create $block $master $name]
                foreach {pin input} $inputs {
                    [$inst findITerm $pin] connect $input
                }
                set net [odb::dbNet_create $block "[$gclk_net getName]_clone_$index"]
                $net setSigType CLOCK
                [$inst findITerm GCLK] connect $net
                foreach sink $cluster {
                    set iterm [lindex $sink 0]
                    $iterm disconnect
                    $iterm connect $net
                }
                incr clones
            }
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            incr index
        }
    }
    utl::info FLW 943 "[llength $gates] clock gates, $clones clones added, at most $::gate_cluster_size registers a gate."
}

# Test enable buffers for the clones
# Every clone takes its gate's SE net, so one leaf of the placement's scan_en
# tree came to drive the SE pins of 69 clones over 99 x 38 um, 323.7 ps at SS
# after extraction (runs/047), and no later repair buffered it. The SE pins
# of each gate's clones get local buffers here, one for each cluster of at
# most ::se_cluster_size clones, fed from the gate's own SE net, so that each
# clone keeps scan_en on its test enable through a buffer.
proc buffer_clone_enables {} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::se_buffer_master]
    if {$master eq "NULL"} {
        utl::error FLW 946 "no master $::se_buffer_master."
    }
    set groups [dict create]
    foreach inst [$block getInsts] {
        if {[$inst findITerm GCLK] eq "NULL"} continue
        if {![regexp {^(.*)_clone_[0-9]+$} [$inst getName] -> gate]} continue
        set iterm [$inst findITerm SE]
        lassign [$inst getLocation] x y
        dict lappend groups $gate [list $iterm $x $y]
    }
    set buffers 0
    foreach gate [lsort [dict keys $groups]] {
        set sinks [dict get $groups $gate]
        set net [[lindex $sinks 0 0] getNet]
        set k [expr {([llength $sinks] + $::se_cluster_size - 1) / $::se_cluster_size}]
        set index 0
        foreach cluster [gate_clusters $sinks $k] {
            set x 0
            set y 0
            foreach sink $cluster {
                incr x [lindex $sink 1]
                incr y [lindex $sink 2]
            }
            set n [llength $cluster]
            set name "${gate}_se_buf_$index"
            set inst [odb::dbInst_create $block $master $name]
            [$inst findITerm A] connect $net
            set load [odb::dbNet_create $block "${name}_net"]
            [$inst findITerm Y] connect $load
            foreach sink $cluster {
                set iterm [lindex $sink 0]
                $iterm disconnect
                $iterm connect $load
            }
            $inst setLocation [expr {$x / $n}] [expr {$y / $n}]
            $inst setPlacementStatus PLACED
            incr index
            incr buffers
        }
    }
    utl::info FLW 947 "$buffers test enable buffers for the clones of [dict size $groups] clock gates."
}

# Free registers on cluster drivers
# The registers that no gate drives get a buffer for each local cluster, so
# that they too sit one driver below the tree's leaves and arrive with the
# gated registers.
proc cluster_free_registers {net_name} {
    set block [ord::get_db_block]
    set net [$block findNet $net_name]
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[$inst findITerm GCLK] ne "NULL" || [[$inst getMaster] isBlock]} continue
        lassign [$inst getLocation] x y
        lappend sinks [list $iterm $x $y]
    }
    set k [expr {([llength $sinks] + $::gate_cluster_size - 1) / $::gate_cluster_size}]
    set index 0
    foreach cluster [compact_clusters [gate_clusters $sinks $k]] {
        set x 0
        set y 0
        foreach sink $cluster {
            incr x [lindex $sink 1]
            incr y [lindex $sink 2]
        }
        set n [llength $cluster]
        set name "clkdrv_${net_name}_$index"
        set inst [odb::dbInst_create $block [cluster_master buffer $cluster] $name]
        [$inst findITerm A] connect $net
        set load [odb::dbNet_create $block "${name}_net"]
        $load setSigType CLOCK
        [$inst findITerm Y] connect $load
        foreach sink $cluster {
            set iterm [lindex $sink 0]
            $iterm disconnect
            $iterm connect $load
        }
        $inst setLocation [expr {$x / $n}] [expr {$y / $n}]
        $inst setPlacementStatus PLACED
        incr index
    }
    utl::info FLW 944 "$index cluster drivers for [llength $sinks] free registers of $net_name."
}

clone_clock_gates
buffer_clone_enables
cluster_free_registers $::clock_root_net
