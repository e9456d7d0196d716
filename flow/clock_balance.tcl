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
# A macro clock buffer aims at the registers that feed its macro instead:
# macro_lead before their mean arrival. Aimed at the mean of all clusters,
# 12 of 24 macros of runs/058 were clocked after their feeders' mean, and the
# worst hold path of the block at FF ran into one of them.

source [file join [file dirname [info script]] clock_sizes.tcl]

set balance_band 10.0
set balance_rounds 4
set macro_lead 8.0
set macro_band 3.0

proc late_arrival {pin corner} {
    set arrival ""
    foreach vertex [$pin vertices] {
        set iterator [$vertex path_iterator rise max]
        while {[$iterator has_next]} {
            set path [$iterator next]
            lassign [$path tag] index path_corner transition clock edge
            if {$path_corner eq $corner && $edge eq "^"} {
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
proc cluster_arrivals {corner} {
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
        set arrival [late_arrival $pin $corner]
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
        if {$high - $low < $best_spread} {
            set best_spread [expr {$high - $low}]
            set best_masters [lmap inst $sized {$inst getMaster}]
        }
        if {$round > $::balance_rounds} break

        set resized 0
        foreach inst $sized arrival $arrivals {
            set target $mean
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
        utl::info FLW 951 [format "clock balance round %d: %d clusters from %.1f to %.1f ps, mean %.1f, %d resized." \
            $round [llength $sized] $low $high $mean $resized]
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
        utl::info FLW 946 [format "clock balance: %s moved from %s to %s, %.1f um away." [$inst getName] $name \
            [$nearest getName] [expr {$nearest_distance / 1000.0}]]
        incr moved
    }
    utl::info FLW 947 "clock balance: $moved drivers above the leaves moved onto leaf nets."
}

drivers_onto_leaves
balance_clusters

# The resized drivers leave the wire estimate stale for the repair.
estimate_parasitics -placement
