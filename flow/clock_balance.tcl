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

source [file join [file dirname [info script]] clock_sizes.tcl]

set balance_band 10.0
set balance_rounds 4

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

proc balance_clusters {} {
    set drivers {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst findITerm GCLK] ne "NULL" || [string match clkdrv_* [$inst getName]] ||
            [string match clkbuf_macro_* [$inst getName]]} {
            lappend drivers $inst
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
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        set low [tcl::mathfunc::min {*}$arrivals]
        set high [tcl::mathfunc::max {*}$arrivals]
        if {$high - $low < $best_spread} {
            set best_spread [expr {$high - $low}]
            set best_masters [lmap inst $sized {$inst getMaster}]
        }
        if {$round > $::balance_rounds} break

        set resized 0
        foreach inst $sized arrival $arrivals {
            # A macro clock buffer aims one band earlier, so that the macros
            # are clocked no later than the registers that feed them. Each ps
            # that a macro is late costs hold buffers at its inputs.
            set target $mean
            if {[string match clkbuf_macro_* [$inst getName]]} {
                set target [expr {$mean - $::balance_band}]
            }
            set step 0
            if {$arrival > $target + $::balance_band} {
                set step 1
            } elseif {$arrival < $target - $::balance_band} {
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
    foreach inst $sized master $best_masters {
        if {[$inst getMaster] ne $master} {
            $inst swapMaster $master
        }
    }
    utl::info FLW 953 [format "clock balance: cluster means within %.1f ps." $best_spread]
}

balance_clusters

# The resized drivers leave the wire estimate stale for the repair.
estimate_parasitics -placement
