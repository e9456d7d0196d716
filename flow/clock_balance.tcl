# Cluster drivers sized to the mean arrival
#
# The tree builder balances its own levels only coarsely, so the clusters
# below its leaves arrive up to 40 ps apart. Each clock gate, cluster driver
# and macro clock buffer drives its own sinks alone, so its size moves just
# its own cluster: a driver whose sinks arrive late at the slow corner is made
# one size larger, an early one one size smaller, for a few rounds. Each size
# moves its neighbours too, through the load on their leaf, so the sizes of
# the round with the narrowest spread are kept. No driver goes below the size
# that its cluster needs for the clock pin slew (flow/clock_sizes.tcl),
# since runs/047 had early clusters balanced down to weak drivers whose pins
# missed 60 ps at TT.
#
# The clusters aim at the mean, or at balance_reach below the latest cluster
# whose driver is already at the top of its ladder, whichever is later. Such
# a cluster cannot be made earlier: in runs/059 the clock gate clones of the
# response ingress, ICGx5 in SLVT, sat 24.7 ps above the mean after the
# balance, and the earliest clusters' drivers were at their smallest size in
# RVT, below leaf buffers that arrived 30 ps before those of the latest.
# So, before the clusters, the tree's early branches move one flavour slower
# (balance_branches), and a macro buffer that this leaves after its feeders
# moves onto an earlier leaf (macros_onto_earlier_leaves). In a tree stage
# experiment on runs/059 (its tree builder database, this session at four
# threads) the balanced tree read 30.1 ps of skew at SS and 33.9 ps at FF,
# against 50.2 and 41.6 ps with the driver move alone, and 10 of 24 macros
# after their feeders' mean by up to 9.0 ps, against 12 by up to 20.6 ps.
#
# A macro clock buffer aims at the registers that feed its macro instead:
# macro_lead before their mean arrival. Aimed at the mean of all clusters,
# 12 of 24 macros of runs/058 were clocked after their feeders' mean, and the
# worst hold path of the block at FF ran into one of them.

source [file join [file dirname [info script]] clock_sizes.tcl]

set balance_band 10.0
set balance_reach 20.0
set balance_rounds 4
set macro_lead 8.0
set macro_band 3.0

proc late_arrival {pin corner {clock_name ""}} {
    set arrival ""
    foreach vertex [$pin vertices] {
        set iterator [$vertex path_iterator rise max]
        while {[$iterator has_next]} {
            set path [$iterator next]
            lassign [$path tag] index path_corner transition clock edge
            if {$path_corner eq $corner && $edge eq "^" && ($clock_name eq "" || $clock eq $clock_name)} {
                set arrival [expr {[$path arrival] * 1e12}]
            }
        }
        $iterator finish
    }
    return $arrival
}

# Mean late arrival at the registers below each driver, by driver name
# The read clocks of the register files have no timing check, so the timer
# leaves them out of the register clock pins, and the macro pins are added.
proc cluster_arrivals {corner {clock_name ""}} {
    # A change of master drops the wire estimate of the cell's nets, and the
    # timer then reads them as bare pins: in a tree stage experiment on
    # runs/059, after four rounds of flavour changes on branch buffers, this
    # session read the clusters from 211.3 to 256.1 ps at SS, where the clock
    # tree check read the same database's sinks from 259.5 to 320.5 ps.
    estimate_parasitics -placement
    sta::find_timing_cmd 1
    set totals [dict create]
    set counts [dict create]
    set pins [all_registers -clock_pins]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getName] in {clk rclk wclk} && [$iterm getNet] ne "NULL"} {
                lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            }
        }
    }
    foreach pin [lsort -unique $pins] {
        set net [[sta::sta_to_db_pin $pin] getNet]
        if {$net eq "NULL"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set arrival [late_arrival $pin $corner $clock_name]
        if {$arrival eq ""} continue
        set name [[$driver getInst] getName]
        if {![dict exists $totals $name]} {
            dict set totals $name 0.0
        }
        dict set totals $name [expr {[dict get $totals $name] + $arrival}]
        dict incr counts $name
    }
    set means [dict create]
    dict for {name total} $totals {
        dict set means $name [expr {$total / [dict get $counts $name]}]
    }
    return $means
}

# Clock pins of the registers that feed the macro behind a macro clock buffer
proc macro_feeders {buffer} {
    set feeders {}
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        set macro [$iterm getInst]
        if {![[$macro getMaster] isBlock]} continue
        set inputs {}
        foreach pin [get_pins -of_objects [get_cells [$macro getName]] -filter "direction == input"] {
            if {[get_property $pin lib_pin_name] ni {clk rclk wclk} && [$pin net] ne "NULL"} {
                lappend inputs $pin
            }
        }
        if {[llength $inputs]} {
            foreach start [get_fanin -to $inputs -startpoints_only -flat] {
                if {[get_property $start direction] eq "input" && [$start instance] ne "NULL"} {
                    lappend feeders $start
                }
            }
        }
    }
    return $feeders
}

proc feeder_mean {pins corner} {
    set arrivals {}
    foreach pin $pins {
        set arrival [late_arrival $pin $corner]
        if {$arrival ne ""} {
            lappend arrivals $arrival
        }
    }
    if {![llength $arrivals]} {
        return ""
    }
    return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

proc balance_clusters {} {
    set drivers {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst findITerm GCLK] ne "NULL" || [string match clkdrv_* [$inst getName]] ||
            [string match clkbuf_macro_* [$inst getName]]} {
            lappend drivers $inst
        }
    }
    set feeders [dict create]
    foreach inst $drivers {
        if {[string match clkbuf_macro_* [$inst getName]]} {
            dict set feeders [$inst getName] [macro_feeders $inst]
        }
    }
    set best_spread 1e30
    for {set round 1} {$round <= $::balance_rounds + 1} {incr round} {
        set means [cluster_arrivals slow]
        set sized {}
        set arrivals {}
        foreach inst $drivers {
            if {![dict exists $means [$inst getName]]} {
                utl::error FLW 950 "clock cluster of [$inst getName] has no arrival."
            }
            lappend sized $inst
            lappend arrivals [dict get $means [$inst getName]]
        }
        set cluster_arrivals {}
        foreach inst $sized arrival $arrivals {
            if {![string match clkbuf_macro_* [$inst getName]]} {
                lappend cluster_arrivals $arrival
            }
        }
        set mean [expr {[tcl::mathop::+ {*}$cluster_arrivals] / [llength $cluster_arrivals]}]
        set low [tcl::mathfunc::min {*}$cluster_arrivals]
        set high [tcl::mathfunc::max {*}$cluster_arrivals]
        # Clusters at the top of their ladder cannot arrive earlier, so the
        # rest aim no lower than balance_reach below the latest of them.
        set pinned_high ""
        foreach inst $sized arrival $arrivals {
            if {[string match clkbuf_macro_* [$inst getName]]} continue
            regexp {^([A-Za-z0-9]+)_ASAP7_75t_} [[$inst getMaster] getName] -> size
            set kind [expr {[$inst findITerm GCLK] ne "NULL" ? "gate" : "buffer"}]
            if {$size ne [lindex [dict get $::driver_ladders $kind] end]} continue
            if {$pinned_high eq "" || $arrival > $pinned_high} {
                set pinned_high $arrival
            }
        }
        set cluster_target $mean
        if {$pinned_high ne "" && $pinned_high - $::balance_reach > $mean} {
            set cluster_target [expr {$pinned_high - $::balance_reach}]
        }
        if {$high - $low < $best_spread} {
            set best_spread [expr {$high - $low}]
            set best_masters [lmap inst $sized {$inst getMaster}]
        }
        if {$round > $::balance_rounds} break

        set resized 0
        foreach inst $sized arrival $arrivals {
            set target $cluster_target
            set above $::balance_band
            set below $::balance_band
            if {[string match clkbuf_macro_* [$inst getName]]} {
                set feeder_arrival [feeder_mean [dict get $feeders [$inst getName]] slow]
                set target [expr {($feeder_arrival eq "" ? $mean : $feeder_arrival) - $::macro_lead}]
                set above $::macro_band
            }
            set step 0
            if {$arrival > $target + $above} {
                set step 1
            } elseif {$arrival < $target - $below} {
                set step -1
            }
            if {$step == 0} continue
            regexp {^([A-Za-z0-9]+)_(ASAP7_75t_.*)$} [[$inst getMaster] getName] -> size suffix
            set kind [expr {[$inst findITerm GCLK] ne "NULL" ? "gate" : "buffer"}]
            set output [expr {$kind eq "gate" ? "GCLK" : "Y"}]
            set points {}
            foreach iterm [[[$inst findITerm $output] getNet] getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend points [[$iterm getInst] getLocation]
                }
            }
            set floor [driver_size $kind [llength $points] [cluster_extent $points]]
            set ladder [dict get $::driver_ladders $kind]
            set index [lsearch -exact $ladder $size]
            if {$index >= 0} {
                set next [lindex $ladder [expr {$index + $step}]]
                if {$next eq "" || $index + $step < [lsearch -exact $ladder $floor]} {
                    # An early driver at its smallest size moves one flavour
                    # slower instead (SLVT, LVT, RVT), as in the eco stage,
                    # which keeps its footprint and pins.
                    set slower [dict get {ASAP7_75t_SL ASAP7_75t_L ASAP7_75t_L ASAP7_75t_R ASAP7_75t_R {}} $suffix]
                    if {$step > 0 || $slower eq ""} continue
                    set next $size
                    set suffix $slower
                }
                set master [[ord::get_db] findMaster ${next}_$suffix]
                if {$master eq "NULL"} {
                    utl::error FLW 952 "no master ${next}_$suffix."
                }
                $inst swapMaster $master
                incr resized
            }
        }
        utl::info FLW 951 [format "clock balance round %d: %d clusters from %.1f to %.1f ps, mean %.1f, aim %.1f, %d resized." \
            $round [llength $sized] $low $high $mean $cluster_target $resized]
        if {$resized == 0} break
    }
    # The macro buffers keep the sizes of the last round, since their aim
    # is their feeders and not the spread.
    foreach inst $sized master $best_masters {
        if {[$inst getMaster] ne $master && ![string match clkbuf_macro_* [$inst getName]]} {
            $inst swapMaster $master
        }
    }
    set means [cluster_arrivals slow]
    set late 0
    dict for {name pins} $feeders {
        set feeder_arrival [feeder_mean $pins slow]
        if {$feeder_arrival eq "" || ![dict exists $means $name]} continue
        set lead [expr {$feeder_arrival - [dict get $means $name]}]
        if {$lead < 0} {
            incr late
        }
        utl::info FLW 948 [format "clock balance: %s %s at %.1f ps, its feeders' mean %.1f ps (lead %.1f)." \
            $name [[[[ord::get_db_block] findInst $name] getMaster] getName] [dict get $means $name] $feeder_arrival $lead]
    }
    utl::info FLW 949 "clock balance: $late of [dict size $feeders] macro clock buffers after their feeders' mean."
    utl::info FLW 953 [format "clock balance: cluster means within %.1f ps." $best_spread]
}

# Drivers above the leaves
# The tree builder hangs a cluster driver on a branch buffer now and then, one
# level above its leaves, and its registers then arrive a buffer early. In
# runs/059 such a driver, already at its smallest size and slowest flavour,
# clocked three registers 20.6 ps before any other sink, extracted. Each such
# driver moves onto the output net of the nearest leaf buffer.
proc drivers_onto_leaves {} {
    set block [ord::get_db_block]
    set leaves {}
    foreach inst [$block getInsts] {
        if {[string match clkbuf_leaf_* [$inst getName]]} {
            lappend leaves $inst
        }
    }
    set moved 0
    foreach inst [$block getInsts] {
        set input [$inst findITerm CLK]
        if {$input eq "NULL" || [$inst findITerm GCLK] eq "NULL"} {
            set input NULL
            if {[string match clkdrv_* [$inst getName]] || [string match clkbuf_macro_* [$inst getName]]} {
                set input [$inst findITerm A]
            }
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} continue
        set driver [[$input getNet] getFirstOutput]
        if {$driver eq "NULL"} continue
        set name [[$driver getInst] getName]
        if {[string match clkbuf_leaf_* $name] || ![string match clkbuf_* $name]} continue
        lassign [$inst getLocation] x y
        set nearest {}
        set nearest_distance 0
        foreach leaf $leaves {
            lassign [$leaf getLocation] leaf_x leaf_y
            set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$nearest eq {} || $distance < $nearest_distance} {
                set nearest $leaf
                set nearest_distance $distance
            }
        }
        if {$nearest eq {}} continue
        $input disconnect
        $input connect [[$nearest findITerm Y] getNet]
        utl::info FLW 932 [format "clock balance: %s moved from %s to %s, %.1f um away." [$inst getName] $name \
            [$nearest getName] [expr {$nearest_distance / 1000.0}]]
        incr moved
    }
    utl::info FLW 933 "clock balance: $moved drivers above the leaves moved onto leaf nets."
}

# Early branches one flavour slower, a round at a time, until every branch
# buffer below the limit is in RVT or has a later cluster: the limit is
# branch_room below the latest cluster whose driver is at the top of its
# ladder. The room is meant to hold one flavour step of a branch buffer; the
# size of a step was not measured on its own.
set branch_room 12.0
proc balance_branches {} {
    for {set round 1} {$round <= 4} {incr round} {
        # The ring clock has a tree of its own, which this leaves alone.
        set means [cluster_arrivals slow clk]
        set pinned_high ""
        set high ""
        dict for {name arrival} $means {
            set inst [[ord::get_db_block] findInst $name]
            if {$inst eq "NULL"} continue
            set gate [expr {[$inst findITerm GCLK] ne "NULL"}]
            if {!$gate && ![string match clkdrv_* $name]} continue
            if {$high eq "" || $arrival > $high} {
                set high $arrival
            }
            regexp {^([A-Za-z0-9]+)_ASAP7_75t_} [[$inst getMaster] getName] -> size
            if {$size ne [lindex [dict get $::driver_ladders [expr {$gate ? "gate" : "buffer"}]] end]} continue
            if {$pinned_high eq "" || $arrival > $pinned_high} {
                set pinned_high $arrival
            }
        }
        set top [expr {$pinned_high eq "" ? $high : $pinned_high}]
        set spans [dict create]
        dict for {name arrival} $means {
            set inst [[ord::get_db_block] findInst $name]
            if {$inst ne "NULL" && ([$inst findITerm GCLK] ne "NULL" || [string match clkdrv_* $name] ||
                                    [string match clkbuf_macro_* $name])} {
                dict set spans $name [list $arrival $arrival]
            }
        }
        set moved [slow_early_branches $spans [expr {$top - $::branch_room}]]
        utl::info FLW 934 [format "clock branches round %d: latest pinned cluster %.1f ps, %d branch buffers one flavour slower." \
            $round $top $moved]
        if {$moved == 0} break
    }
}

# Late macro buffers onto earlier leaves
# A slowed branch takes its macro buffers with it, and a macro buffer at the
# top of its ladder cannot come back: in the tree stage experiment on
# runs/059, 23 of 32 macro buffers came after their feeders' mean with the
# branches slowed, and with branches above macro buffers left alone the early
# clusters below them kept the balanced tree's skew at 50.6 ps. So every macro
# buffer clocked after its feeders' mean moves onto the output net of the
# nearest leaf buffer within macro_reach whose arrival makes up the lag. With
# the lead made up as well and a reach of 50 um, 22 buffers moved, six of
# them onto one leaf 40 to 49 um away, and 13 of 24 macros came after their
# feeders' mean on the balanced tree, against 10 of 24 this way.
set macro_reach 40000
proc macros_onto_earlier_leaves {} {
    set block [ord::get_db_block]
    set means [cluster_arrivals slow clk]
    set leaves {}
    foreach inst [$block getInsts] {
        if {[string match clkbuf_leaf_* [$inst getName]] && ![string match *ring_clk [$inst getName]]} {
            set arrival [late_arrival [get_pins [$inst getName]/Y] slow clk]
            if {$arrival ne ""} {
                lappend leaves [list $inst $arrival]
            }
        }
    }
    set moved 0
    set late 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match clkbuf_macro_* $name] || ![dict exists $means $name]} continue
        set feeder_arrival [feeder_mean [macro_feeders $inst] slow]
        if {$feeder_arrival eq ""} continue
        set lag [expr {[dict get $means $name] - $feeder_arrival}]
        if {$lag <= 0} continue
        incr late
        set input [$inst findITerm A]
        set current [late_arrival [get_pins $name/A] slow clk]
        lassign [$inst getLocation] x y
        set nearest {}
        foreach leaf $leaves {
            lassign $leaf leaf_inst leaf_arrival
            if {$leaf_arrival > $current - $lag} continue
            if {[[$leaf_inst findITerm Y] getNet] eq [$input getNet]} continue
            lassign [$leaf_inst getLocation] leaf_x leaf_y
            set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$distance > $::macro_reach} continue
            if {$nearest eq {} || $distance < [lindex $nearest 1]} {
                set nearest [list $leaf_inst $distance $leaf_arrival]
            }
        }
        if {$nearest eq {}} continue
        $input disconnect
        $input connect [[$nearest findITerm Y] getNet]
        utl::info FLW 932 [format "clock balance: %s moved from %s to %s, %.1f um away." [$inst getName] $name \
            [$nearest getName] [expr {$nearest_distance / 1000.0}]]
        incr moved
    }
    utl::info FLW 933 "clock balance: $moved drivers above the leaves moved onto leaf nets."
}

# Early branches one flavour slower, a round at a time, until every branch
# buffer below the limit is in RVT or has a later cluster: the limit is
# branch_room below the latest cluster whose driver is at the top of its
# ladder. The room is meant to hold one flavour step of a branch buffer; the
# size of a step was not measured on its own.
set branch_room 12.0
proc balance_branches {} {
    for {set round 1} {$round <= 4} {incr round} {
        # The ring clock has a tree of its own, which this leaves alone.
        set means [cluster_arrivals slow clk]
        set pinned_high ""
        set high ""
        dict for {name arrival} $means {
            set inst [[ord::get_db_block] findInst $name]
            if {$inst eq "NULL"} continue
            set gate [expr {[$inst findITerm GCLK] ne "NULL"}]
            if {!$gate && ![string match clkdrv_* $name]} continue
            if {$high eq "" || $arrival > $high} {
                set high $arrival
            }
            regexp {^([A-Za-z0-9]+)_ASAP7_75t_} [[$inst getMaster] getName] -> size
            if {$size ne [lindex [dict get $::driver_ladders [expr {$gate ? "gate" : "buffer"}]] end]} continue
            if {$pinned_high eq "" || $arrival > $pinned_high} {
                set pinned_high $arrival
            }
        }
        set top [expr {$pinned_high eq "" ? $high : $pinned_high}]
        set spans [dict create]
        dict for {name arrival} $means {
            set inst [[ord::get_db_block] findInst $name]
            if {$inst ne "NULL" && ([$inst findITerm GCLK] ne "NULL" || [string match clkdrv_* $name] ||
                                    [string match clkbuf_macro_* $name])} {
                dict set spans $name [list $arrival $arrival]
            }
        }
        set moved [slow_early_branches $spans [expr {$top - $::branch_room}]]
        utl::info FLW 934 [format "clock branches round %d: latest pinned cluster %.1f ps, %d branch buffers one flavour slower." \
            $round $top $moved]
        if {$moved == 0} break
    }
}

# Late macro buffers onto earlier leaves
# A slowed branch takes its macro buffers with it, and a macro buffer at the
# top of its ladder cannot come back: in the tree stage experiment on
# runs/059, 23 of 32 macro buffers came after their feeders' mean with the
# branches slowed, and with branches above macro buffers left alone the early
# clusters below them kept the balanced tree's skew at 50.6 ps. So every macro
# buffer clocked after its feeders' mean moves onto the output net of the
# nearest leaf buffer within macro_reach whose arrival makes up the lag. With
# the lead made up as well and a reach of 50 um, 22 buffers moved, six of
# them onto one leaf 40 to 49 um away, and 13 of 24 macros came after their
# feeders' mean on the balanced tree, against 10 of 24 this way.
set macro_reach 40000
proc macros_onto_earlier_leaves {} {
    set block [ord::get_db_block]
    set means [cluster_arrivals slow clk]
    set leaves {}
    foreach inst [$block getInsts] {
        if {[string match clkbuf_leaf_* [$inst getName]] && ![string match *ring_clk [$inst getName]]} {
            set arrival [late_arrival [get_pins [$inst getName]/Y] slow clk]
            if {$arrival ne ""} {
                lappend leaves [list $inst $arrival]
            }
        }
    }
    set moved 0
    set late 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match clkbuf_macro_* $name] || ![dict exists $means $name]} continue
        set feeder_arrival [feeder_mean [macro_feeders $inst] slow]
        if {$feeder_arrival eq ""} continue
        set lag [expr {[dict get $means $name] - $feeder_arrival}]
        if {$lag <= 0} continue
        incr late
        set input [$inst findITerm A]
        set current [late_arrival [get_pins $name/A] slow clk]
        lassign [$inst getLocation] x y
        # A leaf that makes up the lead as well comes first, since the
        # sizes that follow can delay a macro buffer but hardly speed it up.
        set nearest {}
        foreach gain [list [expr {$lag + $::macro_lead}] $lag] {
            foreach leaf $leaves {
                lassign $leaf leaf_inst leaf_arrival
                if {$leaf_arrival > $current - $gain} continue
                if {[[$leaf_inst findITerm Y] getNet] eq [$input getNet]} continue
                lassign [$leaf_inst getLocation] leaf_x leaf_y
                set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
                if {$distance > $::macro_reach} continue
                if {$nearest eq {} || $distance < [lindex $nearest 1]} {
                    set nearest [list $leaf_inst $distance $leaf_arrival]
                }
            }
            if {$nearest ne {}} break
        }
        if {$nearest eq {}} continue
        lassign $nearest leaf_inst distance leaf_arrival
        $input disconnect
        $input connect [[$leaf_inst findITerm Y] getNet]
        utl::info FLW 937 [format "clock balance: %s %.1f ps after its feeders' mean, moved onto %s (%.1f ps, %.1f um away)." \
            $name $lag [$leaf_inst getName] $leaf_arrival [expr {$distance / 1000.0}]]
        incr moved
    }
    utl::info FLW 938 "clock balance: $moved of $late macro clock buffers after their feeders' mean moved onto earlier leaves."
}

drivers_onto_leaves
balance_branches
macros_onto_earlier_leaves
balance_clusters

# The resized drivers leave the wire estimate stale for the repair.
estimate_parasitics -placement
