# Planned fanout and driver sizes on the near-critical nets, before the tree
# stage's repair
#
# Sourced by flow/cts_repair.tcl once the constraints and the estimate are in
# place. Two rules, each for the nets whose driver has a setup slack at SS
# within a window of the worst:
#
# Fanout. The placement stage's repair buffers a high-fanout net for slew and
# capacitance only, so one buffer may drive 70 loads over 40 um. In runs/055
# the worst setup path of the block ran from hreq_valid through two such
# buffers (70 and 47 loads, 158 ps of slew at SS on the tree database), and the
# estimate understated the resistance of their long nets, so the path lost
# 18 ps between the tree stage and sign-off (record 054). A net of more than
# fanout_limit loads within fanout_window of the worst gets a planned tree
# instead: its loads are split by location into groups of at most
# fanout_group, each behind a buffer of its own placed in the middle of its
# group, and the driver drives only those buffers. The repair then sizes them.
#
# Drivers. On a weakly driven net the wire is most of the stage's delay, so
# any error of the estimate in the wire's capacitance passes almost whole into
# the path: runs/055's correlation misses ran through nets that the global
# route read 13 to 34% heavier than extraction, behind drivers with 140 to
# 280 ps of slew (record 054). A driver within driver_window of the worst
# whose output slew at SS is over driver_slew goes up in size, to the next
# larger cell of the same function and flavour, until it is under or at the
# largest. The window reaches past the 200 worst setup paths, which the
# correlation check reads: the 200th path of runs/058 lay 44 ps behind the
# worst, and two endpoints that read 7 and 9% slow there, behind drivers with
# 107 to 185 ps of slew, lay 62 and 125 ps behind it, one change of slack
# away from coming back. At 60 ps the window missed them both, so it now
# reaches 130 ps.

set fanout_limit 40
set fanout_group 16
set fanout_window 30.0
set fanout_buffer BUFx4f_ASAP7_75t_L
set driver_window 130.0
set driver_slew 100.0
set driver_rounds 3

source [file join [file dirname [info script]] clock_sizes.tcl]

# The timer's pin of a database pin
proc sta_pin {iterm} {
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq "NULL" || $pin eq ""} {
        utl::error FLW 998 "no timer pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]."
    }
    return $pin
}

# Setup slack at SS (ps) of what drives NET: its driver pin or input port
proc driver_slack {net} {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        set pin [sta_pin $driver]
    } else {
        set pin ""
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                set pin [sta::find_pin [$bterm getName]]
            }
        }
        if {$pin eq "" || $pin eq "NULL"} {
            return ""
        }
    }
    return [get_property $pin slack_max]
}

# Whether NET is fed, through buffers and inverters only, from one of the
# test and reset ports, whose nets are static in operation or bounded by
# their own exceptions
proc from_static_port {net} {
    for {set depth 0} {$depth < 8} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT" && [$bterm getName] in {scan_en test_mode rst_n ring_rst_n}} {
                return 1
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return 0
        }
        set master [[$driver getInst] getMaster]
        if {![regexp {^(BUF|INV)} [$master getName]]} {
            return 0
        }
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return 0
        }
        set net [$input getNet]
    }
    return 0
}

proc planned_fanout {} {
    upvar #0 fanout_limit limit fanout_group group fanout_window window fanout_buffer buffer
    set block [ord::get_db_block]
    set worst [expr {[sta::worst_slack_cmd max] * 1e12}]
    set chosen {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
        set count 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr count
            }
        }
        if {$count <= $limit || [from_static_port $net]} continue
        set slack [driver_slack $net]
        if {$slack eq "" || $slack > $worst + $window} continue
        lappend chosen [list $net $count $slack]
    }
    set made 0
    foreach entry $chosen {
        lassign $entry net count slack
        set name [$net getName]
        set sinks {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            lassign [[$iterm getInst] getLocation] x y
            lappend sinks [list $iterm $x $y]
        }
        set k [expr {int(ceil(double([llength $sinks]) / $group))}]
        set index 0
        foreach cluster [gate_clusters $sinks $k] {
            set pins {}
            set sx 0
            set sy 0
            foreach sink $cluster {
                lassign $sink iterm x y
                lappend pins [sta_pin $iterm]
                incr sx $x
                incr sy $y
            }
            set x [expr {$sx / [llength $cluster] / 1000.0}]
            set y [expr {$sy / [llength $cluster] / 1000.0}]
            insert_buffer -buffer_cell $buffer -load_pins $pins -location [list $x $y] \
                -buffer_name fanout_tree -net_name fanout_tree_net
            incr index
            incr made
        }
        utl::info FLW 995 [format "planned fanout: %s, %d loads at %.1f ps of slack, %d buffers." \
            $name $count $slack $index]
    }
    utl::info FLW 996 [format "planned fanout: %d nets over %d loads within %.0f ps of the worst setup slack (%.1f ps), %d buffers." \
        [llength $chosen] $limit $window $worst $made]
}

# The next larger cell of the same function and flavour, by drive (the
# cells' names give it), or "" at the largest
proc next_size {master} {
    if {![regexp {^([A-Za-z0-9]+?)x(p?[0-9p]+f?)_(ASAP7_75t_[A-Z]+)$} $master -> base drive suffix]} {
        return ""
    }
    set here [drive_value $drive]
    set best ""
    set best_value 0
    foreach lib_cell [get_lib_cells -quiet */${base}x*_$suffix] {
        set other [get_property $lib_cell name]
        if {![regexp {^([A-Za-z0-9]+?)x(p?[0-9p]+f?)_(ASAP7_75t_[A-Z]+)$} $other -> other_base other_drive]} continue
        if {$other_base ne $base} continue
        set value [drive_value $other_drive]
        if {$value <= $here} continue
        if {[dict exists $::dont_use_names $other]} continue
        if {$best eq "" || $value < $best_value} {
            set best $other
            set best_value $value
        }
    }
    return $best
}

# xp33 is 0.33, x1p5 is 1.5, x4f is 4
proc drive_value {drive} {
    set drive [string trimright $drive f]
    if {[string index $drive 0] eq "p"} {
        return [expr "0.[string range $drive 1 end]"]
    }
    return [expr [string map {p .} $drive]]
}

proc size_drivers {} {
    upvar #0 driver_window window driver_slew limit driver_rounds rounds
    set block [ord::get_db_block]
    set ::dont_use_names [dict create]
    if {[info exists ::env(DONT_USE_CELLS)]} {
        foreach pattern $::env(DONT_USE_CELLS) {
            foreach lib_cell [get_lib_cells -quiet */$pattern] {
                dict set ::dont_use_names [get_property $lib_cell name] 1
            }
        }
    }
    set worst [expr {[sta::worst_slack_cmd max] * 1e12}]
    set total 0
    set largest {}
    for {set round 1} {$round <= $rounds} {incr round} {
        set resized 0
        set at_largest 0
        foreach net [$block getNets] {
            if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} continue
            set inst [$driver getInst]
            if {[[$inst getMaster] isBlock] || [$inst isFixed]} continue
            set pin [sta_pin $driver]
            set slack [get_property $pin slack_max]
            if {$slack eq "" || $slack > $worst + $window} continue
            if {[get_property $pin slew_max] <= $limit} continue
            set next [next_size [[$inst getMaster] getName]]
            if {$next eq ""} {
                incr at_largest
                if {$round == 1} {
                    lappend largest $net
                }
                continue
            }
            replace_cell [$inst getName] $next
            incr resized
        }
        incr total $resized
        utl::info FLW 997 [format "driver sizes, round %d: %d drivers within %.0f ps of the worst over %.0f ps of slew at SS sized up, %d at their largest." \
            $round $resized $window $limit $at_largest]
        if {$resized == 0} break
    }

    # A driver at its largest usable cell (the scan flops are on the platform's
    # don't-use list, so SDFHx1 has no larger size here) gets a buffer
    # beside it for all its loads, so that the long wire hangs on the buffer.
    set buffered 0
    foreach net $largest {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [from_static_port $net]} continue
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads [sta_pin $iterm]
            }
        }
        if {[llength $loads] < 2} continue
        lassign [[$driver getInst] getLocation] x y
        insert_buffer -buffer_cell $::fanout_buffer -load_pins $loads -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
            -buffer_name driver_buffer -net_name driver_buffer_net
        incr buffered
    }
    utl::info FLW 999 "driver sizes: $buffered drivers at their largest got a buffer beside them."
    return $total
}
