# Repair of the routed and filled database, timed with extracted parasitics

# The stage runs this script twice (Makefile, eco target), each round in its
# own session with an extraction of its input made just before:
#   round 1: 5_3_fillcell.odb and 5_4_eco.spef to 5_4_eco.odb, with the clock
#            edits below;
#   round 2: 5_4_eco.odb and 5_5_eco.spef to 5_route.odb, data paths only.
# Round 1 times the nets that it adds or changes on the placement estimate,
# which in runs/048 read two new 70 to 80 um nets 21 ps slower than their
# extraction at FF (scan_in[12] to u_response_ingress.port_data[312]/SI),
# so a hold endpoint that it saw at +21 ps was -1.2 ps at sign-off. Round 2
# sees round 1's changes extracted and repairs what is left; the only nets it
# estimates are its own, and it leaves the clock alone.
foreach name {ECO_INPUT ECO_SPEF ECO_OUTPUT ECO_CLOCK_EDITS} {
    if {![info exists ::env($name)]} {
        utl::error FLW 969 "eco: $name is not set; the Makefile's eco target sets it."
    }
}
set eco_input $::env(ECO_INPUT)
set eco_output $::env(ECO_OUTPUT)
set clock_edits $::env(ECO_CLOCK_EDITS)

# Parasitics from flow/eco_extract.tcl, one set for every corner. This session
# must not extract, because extract_parasitics drops the router's patches from
# the database that is routed again below.
set spef [file join $::env(RESULTS_DIR) $::env(ECO_SPEF)]
if {![file readable $spef]} {
    utl::error FLW 965 "eco: $spef is missing; run flow/eco_extract.tcl first."
}

# The extraction is read before the constraints, so that the port budgets
# count from the register that the extracted clock reaches nearest the mean,
# as sign-off picks it (flow/load_wires.tcl).
source [file dirname [info script]]/load_wires.tcl
load_with_wires $eco_input.odb $spef
source [file dirname [info script]]/checks.tcl

set block [ord::get_db_block]
free_scan_enable

# The placement estimate comes next and the SPEF replaces it on every net.
# Nets that the repair changes or adds are then estimated from placement.
# Without it they had no wire at all (EST-0027, wire load models), and the
# repair of runs/048 left buffers it saw as met at 415 ps of slew.
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
}

proc eco_figures {label} {
    set setup [sta::worst_slack_cmd max]
    set hold [sta::worst_slack_cmd min]
    set slew [sta::max_slew_violation_count]
    set cap [sta::max_capacitance_violation_count]
    utl::info FLW 960 [format "eco %s: worst setup %.1f ps, worst hold %.1f ps, %d slew and %d capacitance violations" \
        $label [expr {$setup * 1e12}] [expr {$hold * 1e12}] $slew $cap]
    return [list $setup $hold $slew $cap]
}

# Clock drivers over the clock pin slew
# Sign-off holds every register clock pin to 60 ps at TT, a corner that this
# session does not load, and the flow aims at 54 ps there. The slow corner's
# slew is 1.41 times the typical one at the median pin (runs/047), but only
# 1.17 to 1.19 times at the worst pins of runs/055, whose leaf nets run on
# M2 to M4 and are mostly wire (69.6 ps at SS for 59.5 ps at TT, 65.6 ps for
# 55.1 ps). A cluster whose clock pins see more than 63 ps at SS (54 ps times
# 1.17) therefore gets a larger driver. A cluster
# still over the limit at the largest size is halved, and the half that moves
# gets a copy of its driver with the same inputs (runs/048: 23 registers in
# two rows 15 um apart behind an ICGx5). Each half is then sized for its own
# registers, as the tree stage sizes them.
set clock_slew_limit 63.0
set clock_ladders {
    {ICGx2 ICGx3 ICGx4 ICGx5}
    {BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f BUFx24}
}

source [file dirname [info script]]/clock_sizes.tcl

proc split_cluster {inst} {
    set block [ord::get_db_block]
    set kind [expr {[$inst findITerm GCLK] ne "NULL" ? "gate" : "buffer"}]
    set output [expr {$kind eq "gate" ? "GCLK" : "Y"}]
    set net [[$inst findITerm $output] getNet]
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks [list $iterm {*}[[$iterm getInst] getLocation]]
        }
    }
    set xs [lsort -integer [lmap sink $sinks {lindex $sink 1}]]
    set ys [lsort -integer [lmap sink $sinks {lindex $sink 2}]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
    set sorted [lsort -integer -index $axis $sinks]
    set half [expr {[llength $sorted] / 2}]
    set kept [lrange $sorted 0 [expr {$half - 1}]]
    set moved [lrange $sorted $half end]

    regexp {^[A-Za-z0-9]+_(ASAP7_75t_.*)$} [[$inst getMaster] getName] -> suffix
    set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_split"]
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
        }
    }
    set copy_net [odb::dbNet_create $block "[$net getName]_split"]
    $copy_net setSigType CLOCK
    [$copy findITerm $output] connect $copy_net
    set x 0
    set y 0
    foreach sink $moved {
        [lindex $sink 0] disconnect
        [lindex $sink 0] connect $copy_net
        incr x [lindex $sink 1]
        incr y [lindex $sink 2]
    }
    $copy setLocation [expr {$x / [llength $moved]}] [expr {$y / [llength $moved]}]
    $copy setPlacementStatus PLACED

    foreach driver [list $inst $copy] group [list $kept $moved] {
        set points [lmap sink $group {lrange $sink 1 2}]
        set size [driver_size $kind [llength $group] [cluster_extent $points]]
        $driver swapMaster [[ord::get_db] findMaster ${size}_$suffix]
    }
    return [list $net $copy_net]
}

# Latest arrival of clk at SS over every register and macro clock pin (the
# ring clock has a tree of its own), the earliest
# below each clock gate and cluster driver, and the earliest and latest below
# every driver of a sink
# The window is the skew that the plan aims at, 60 ps at SS extracted, less
# 4 ps for the nets that this stage changes, which it times on the estimate.
set clock_window 56.0
set clock_branch_room 12.0
proc clock_arrivals {} {
    sta::find_timing_cmd 1
    set latest 0.0
    set earliest [dict create]
    # The read clocks of the register files have no timing check, so the
    # timer does not count them among the register clock pins.
    set pins [all_registers -clock_pins]
    foreach cell [get_cells -filter "ref_name =~ fake*"] {
        foreach pin [get_pins -of_objects $cell] {
            if {[get_property $pin lib_pin_name] in {clk rclk wclk}} {
                lappend pins $pin
            }
        }
    }
    set spans [dict create]
    foreach pin $pins {
        set arrival ""
        foreach vertex [$pin vertices] {
            set iterator [$vertex path_iterator rise max]
            while {[$iterator has_next]} {
                set path [$iterator next]
                lassign [$path tag] index corner transition clock edge
                if {$corner eq "slow" && $edge eq "^" && $clock eq "clk"} {
                    set arrival [expr {[$path arrival] * 1e12}]
                }
            }
            $iterator finish
        }
        if {$arrival eq ""} continue
        set latest [expr {max($latest, $arrival)}]
        if {[$pin is_top_level_port]} continue
        set inst [sta::sta_to_db_inst [$pin instance]]
        set net [[sta::sta_to_db_pin $pin] getNet]
        if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} continue
        set driver [[$net getFirstOutput] getInst]
        set name [$driver getName]
        if {![dict exists $spans $name]} {
            dict set spans $name [list $arrival $arrival]
        }
        lassign [dict get $spans $name] span_early span_late
        dict set spans $name [list [expr {min($span_early, $arrival)}] [expr {max($span_late, $arrival)}]]
        if {[[$inst getMaster] isBlock]} continue
        if {[$driver findITerm GCLK] eq "NULL" && ![string match clkdrv_* $name]} continue
        if {![dict exists $earliest $name] || $arrival < [dict get $earliest $name]} {
            dict set earliest $name $arrival
        }
    }
    return [list $latest $earliest $spans]
}

proc slow_clock_drivers {limit} {
    set drivers [dict create]
    foreach pin [all_registers -clock_pins] {
        if {[get_property $pin slew_max] <= $limit} continue
        set net [[sta::sta_to_db_pin $pin] getNet]
        if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} continue
        set driver [[$net getFirstOutput] getInst]
        dict set drivers [$driver getName] $driver
    }
    return [dict values $drivers]
}

lassign [eco_figures before] setup hold slew cap
if {$clock_edits} {
    set slow_drivers [slow_clock_drivers $clock_slew_limit]
} else {
    set slow_drivers {}
}
utl::info FLW 970 "eco: [llength $slow_drivers] clock drivers with a clock pin over $clock_slew_limit ps at the slow corner."

# Hold into the macros
# The SRAMs have a typical view only, derated, so hold into them is an
# estimate at FF, and it is held to a margin of its own.
proc macro_pin {pin} {
    if {[$pin is_top_level_port]} {
        return 0
    }
    return [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]
}
set macro_margin $::env(ECO_MACRO_HOLD_SLACK_MARGIN)
set macro_short 0
foreach path_end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
                      -slack_max $macro_margin] {
    if {[macro_pin [get_property $path_end endpoint]] && [get_property $path_end slack] < $macro_margin} {
        incr macro_short
    }
}
utl::info FLW 939 "eco: $macro_short macro inputs under the macro hold margin of $macro_margin ps."

set setup_margin [expr {$::env(ECO_SETUP_SLACK_MARGIN) * 1e-12}]
set hold_margin [expr {$::env(ECO_HOLD_SLACK_MARGIN) * 1e-12}]
# Skew over the window
set clock_wide 0
if {$clock_edits} {
    lassign [clock_arrivals] latest earliest spans
    set first [tcl::mathfunc::min {*}[lmap span [dict values $spans] {lindex $span 0}]]
    set clock_wide [expr {$latest - $first > $clock_window}]
    utl::info FLW 978 [format "eco: clock arrivals at SS from %.1f to %.1f ps, window %.1f ps." $first $latest $clock_window]
}
if {$setup >= $setup_margin && $hold >= $hold_margin && $slew == 0 && $cap == 0 && [llength $slow_drivers] == 0
    && $macro_short == 0 && !$clock_wide} {
    utl::info FLW 961 "eco: nothing to repair."
} else {
    # Cell, place and nets of every instance
    array set before {}
    foreach inst [$block getInsts] {
        set net_names {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                lappend net_names [[$iterm getNet] getName]
            }
        }
        set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] $net_names]
    }

    remove_fillers
    # Routing layers and adjustments of the global route stage
    source $::env(FASTROUTE_TCL)
    global_route -start_incremental

    # The margins of this stage are set in flow/config.mk with their reasons.
    set ::env(SETUP_SLACK_MARGIN) $::env(ECO_SETUP_SLACK_MARGIN)
    set ::env(HOLD_SLACK_MARGIN) $::env(ECO_HOLD_SLACK_MARGIN)
    # Cells are sized and buffers added, but no buffer is removed, no gate
    # cloned and no pin swapped, so that every changed connection belongs to a
    # new, resized or moved cell.
    set ::env(SKIP_BUFFER_REMOVAL) 1
    set ::env(SKIP_GATE_CLONING) 1
    set ::env(SKIP_PIN_SWAP) 1

    # One size up a round, until no clock pin is over the limit or the
    # drivers are at their largest
    for {set round 1} {$round <= 4 && [llength $slow_drivers]} {incr round} {
        set resized 0
        set largest 0
        foreach inst $slow_drivers {
            regexp {^([A-Za-z0-9]+)_(ASAP7_75t_.*)$} [[$inst getMaster] getName] -> size suffix
            set next ""
            foreach ladder $clock_ladders {
                set index [lsearch -exact $ladder $size]
                if {$index >= 0} {
                    set next [lindex $ladder [expr {$index + 1}]]
                }
            }
            if {$next eq ""} {
                incr largest
                continue
            }
            set master [[ord::get_db] findMaster ${next}_$suffix]
            if {$master eq "NULL"} {
                utl::error FLW 971 "eco: no master ${next}_$suffix."
            }
            $inst swapMaster $master
            incr resized
        }
        utl::info FLW 972 "eco: clock slew round $round, $resized drivers one size up, $largest already at their largest."
        if {$resized == 0} break
        set slow_drivers [slow_clock_drivers $clock_slew_limit]
    }

    set split_nets {}
    foreach inst $slow_drivers {
        lappend split_nets {*}[split_cluster $inst]
    }
    if {[llength $slow_drivers]} {
        utl::info FLW 974 "eco: [llength $slow_drivers] clusters halved at their largest driver."
        set slow_drivers [slow_clock_drivers $clock_slew_limit]
    }
    utl::info FLW 973 "eco: [llength $slow_drivers] clock drivers left with a clock pin over $clock_slew_limit ps."

    # A change of master drops the wires of the cell's nets from the timer
    # (EST-0104), so the timer reads the estimate and the extraction again
    # after a round of clock edits before it reads arrivals again.
    proc reload_wires {} {
        estimate_parasitics -placement
        foreach corner $::env(CORNERS) {
            read_spef -corner $corner $::spef
        }
    }

    # Early branches on the routed tree
    # A branch buffer whose sinks all arrive clock_branch_room before the
    # latest sink, and some of them more than clock_window before it, moves
    # one flavour slower (flow/clock_sizes.tcl), as the tree stage does.
    for {set round 1} {$round <= 2 && $clock_edits} {incr round} {
        lassign [clock_arrivals] latest earliest spans
        set moved [slow_early_branches $spans [expr {$latest - $clock_branch_room}] [expr {$latest - $clock_window}]]
        utl::info FLW 977 "eco: clock branches round $round, $moved branch buffers one flavour slower."
        if {$moved == 0} break
        reload_wires
    }

    # Early clusters on the routed tree
    # Routing spread the arrivals: the tree of runs/048 had 72.9 ps of skew at
    # SS by estimate and 90.4 ps extracted, its earliest clusters 18 ps ahead
    # of their estimate. A driver whose earliest register is more than
    # clock_window ahead of the latest register moves one flavour slower (SLVT,
    # LVT, RVT), which keeps its footprint and pins, so its wires stay.
    for {set round 1} {$round <= 2 && $clock_edits} {incr round} {
        lassign [clock_arrivals] latest earliest
        set slowed 0
        dict for {name arrival} $earliest {
            if {$arrival >= $latest - $clock_window} continue
            set inst [$block findInst $name]
            set master [[$inst getMaster] getName]
            set next [dict get {SL L L R R {}} [regsub {^.*_ASAP7_75t_} $master ""]]
            if {$next eq ""} continue
            $inst swapMaster [[ord::get_db] findMaster [regsub {_ASAP7_75t_.*$} $master ""]_ASAP7_75t_$next]
            incr slowed
        }
        utl::info FLW 975 [format "eco: clock arrivals from %.1f to %.1f ps at SS, %d drivers one flavour slower." \
            [tcl::mathfunc::min {*}[dict values $earliest]] $latest $slowed]
        if {$slowed == 0} break
        reload_wires
    }
    lassign [clock_arrivals] latest earliest
    utl::info FLW 976 [format "eco: clock arrivals from %.1f to %.1f ps at SS after the flavour changes." \
        [tcl::mathfunc::min {*}[dict values $earliest]] $latest]

    # The database edits above leave the estimator stale (EST-0104), so the
    # estimate is made again and the SPEF read over it. Round 2 needs it too:
    # without clock edits, repair_design still stopped on EST-0104 after
    # remove_fillers and the incremental global route. Reading the
    # constraints again here crashes the timer (signal 11 in
    # delaysInvalidFromFanin, runs/048), so the port budgets stay those of the
    # tree before the edits; round 2 reads them on the edited tree.
    estimate_parasitics -placement
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }

    # Slew keeps 20% in hand, because the nets that the repair changes are
    # only estimated here, and the placement estimate read 19 slew violations
    # where extraction read 79 on the filled database of runs/048.
    set ::env(SLEW_MARGIN) 20
    repair_design_helper
    repair_timing_helper

    # Hold endpoints that repair_timing left (RSZ-0064)
    # Each gets cells in front of its pin, one at a time, until its hold slack
    # reaches the margin. The HB delay cells are on the don't-use list (*xp*),
    # so the slowest buffer that it leaves serves.
    set delay_cells {BUFx2_ASAP7_75t_R}
    # A path through a cell that this stage added is timed on estimated nets,
    # which read slower than extraction, so its hold leans optimistic here. In
    # runs/048 such a path (scan_in[12], rebuffered by this stage) was 1.2 ps
    # short at sign-off where this stage saw +21.4 ps, as its own report of
    # the path showed: the placement estimate read its two new nets 21 ps
    # slower. Round 2 repairs that on extraction; its own delay cells sit at
    # their pins, and their paths are held to estimate_hold_allowance more.
    # Slacks and -slack_max are in the unit of the SDC, ps.
    set estimate_hold_allowance 5.0
    set hold_floor [expr {$::env(ECO_HOLD_SLACK_MARGIN) + $estimate_hold_allowance}]
    set endpoints {}
    foreach path_end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
                          -slack_max [expr {max($hold_floor, $macro_margin)}]] {
        set target $::env(ECO_HOLD_SLACK_MARGIN)
        if {[macro_pin [get_property $path_end endpoint]]} {
            set target [expr {max($target, $macro_margin)}]
        }
        foreach path_pin [[$path_end path] pins] {
            if {[$path_pin is_top_level_port]} continue
            if {![info exists before([[sta::sta_to_db_inst [$path_pin instance]] getName])]} {
                set target $hold_floor
                break
            }
        }
        if {[get_property $path_end slack] < $target} {
            lappend endpoints [list [get_property $path_end endpoint] $target]
        }
    }
    set inserted 0
    set left {}
    foreach endpoint $endpoints {
        lassign $endpoint pin target
        if {[$pin is_top_level_port]} {
            lappend left [get_full_name $pin]
            continue
        }
        for {set step 0} {$step < 4 && [get_property $pin slack_min] < $target} {incr step} {
            set placed 0
            foreach cell $delay_cells {
                insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name eco_hold -net_name eco_hold_net
                if {[get_property $pin slack_max] >= $::env(ECO_SETUP_SLACK_MARGIN)} {
                    set placed 1
                    break
                }
                # remove_buffers with an empty list would remove every buffer.
                set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] \
                    -filter "direction == output"]]
                if {[llength $driver] != 1} {
                    utl::error FLW 968 "eco: no single driver in front of [get_full_name $pin]."
                }
                remove_buffers $driver
            }
            if {!$placed} break
            incr inserted
        }
        if {[get_property $pin slack_min] < $target} {
            lappend left [get_full_name $pin]
        }
    }
    utl::info FLW 966 "eco: $inserted delay cells inserted at hold endpoints, [llength $left] endpoints left under the margin."
    if {[llength $left]} {
        utl::warn FLW 967 "eco: hold under the margin at [lrange $left 0 9]."
    }
    slvt_share eco 1
    eco_figures "after repair (new nets estimated)"

    # Only new and resized cells move: every other cell is locked while the
    # placement is legalized. A change of flavour alone keeps the footprint
    # and pins, so it moves nothing and its nets keep their wires.
    proc footprint {master} {
        return [regsub {_ASAP7_75t_(SL|L|R)$} $master ""]
    }
    set changed {}
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![info exists before($name)]} {
            lappend changed $inst
        } elseif {[footprint [lindex $before($name) 0]] ne [footprint [[$inst getMaster] getName]]} {
            lappend changed $inst
        } elseif {[$inst getPlacementStatus] ne "LOCKED" && [$inst getPlacementStatus] ne "FIRM"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set_placement_padding -global \
        -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
        -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    # Nets whose pins changed or moved
    set nets [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set moved [expr {![info exists before($name)]
            || [footprint [lindex $before($name) 0]] ne [footprint [[$inst getMaster] getName]]
            || [lindex $before($name) 1] ne [$inst getLocation]}]
        if {!$moved} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            dict set nets [$net getName] $net
        }
    }
    # Nets that lost a pin to a removed cell
    foreach name [array names before] {
        if {[$block findInst $name] ne "NULL"} continue
        foreach net_name [lindex $before($name) 2] {
            set net [$block findNet $net_name]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set nets $net_name $net
            }
        }
    }
    foreach net $split_nets {
        dict set nets [$net getName] $net
    }
    set changed_nets [dict size $nets]

    # Nets whose wire ends on one of their pins at a tile edge
    # On a routed block the router's first three passes visit every tile of
    # 7 gcells, at offsets 0, -2 and -5, and take the pins of each routed net
    # from its wire ends in the tile. The first route left wires cut at tile
    # edges, and where such a cut lies on a wide pin (the M2 scan enable pin of
    # SDFH is 1 um long) in a tile that holds none of the pin's access points,
    # the router stops with DRT-1231. These nets lose their wires as well and
    # are routed again from their guides.
    set grid [$block getGCellGrid]
    set edges_x [dict create]
    set edges_y [dict create]
    foreach axis {x y} lines [list [$grid getGridX] [$grid getGridY]] {
        set index 0
        foreach line $lines {
            if {$index % 7 in {0 2 5}} {
                dict set edges_$axis $line 1
            }
            incr index
        }
    }
    set decoder [odb::dbWireDecoder]
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $nets [$net getName]]} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set box [$iterm getBBox]
            set crossed 0
            dict for {line _} $edges_x {
                if {$line > [$box xMin] && $line < [$box xMax]} {
                    set crossed 1
                    break
                }
            }
            dict for {line _} $edges_y {
                if {$line > [$box yMin] && $line < [$box yMax]} {
                    set crossed 1
                    break
                }
            }
            if {$crossed} {
                lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        if {$pins eq {}} continue
        $decoder begin [$net getWire]
        set cut 0
        while {!$cut} {
            set op [$decoder next]
            if {$op == $odb::dbWireDecoder_END_DECODE} break
            # Wire ends on a pin carry their extension.
            if {$op != $odb::dbWireDecoder_POINT_EXT} continue
            lassign [$decoder getPoint] x y
            if {![dict exists $edges_x $x] && ![dict exists $edges_y $y]} continue
            foreach box $pins {
                lassign $box x0 y0 x1 y1
                if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                    set cut 1
                    break
                }
            }
        }
        if {$cut} {
            dict set nets [$net getName] $net
        }
    }

    foreach net [dict values $nets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    utl::info FLW 963 [format "eco: %d cells new or resized, %d nets routed again (%d of them cut on a pin at a tile edge)." \
        [llength $changed] [dict size $nets] [expr {[dict size $nets] - $changed_nets}]]

    global_connect
    global_route -end_incremental
    orfs_write_db $::env(RESULTS_DIR)/${eco_output}_placed.odb

    set route_args [list -output_drc $::env(REPORTS_DIR)/${eco_output}_drc.rpt -verbose 1]
    if {[info exists ::env(OR_SEED)]} {
        lappend route_args -or_seed $::env(OR_SEED)
    }
    detailed_route {*}$route_args
    if {![design_is_routed]} {
        utl::error FLW 964 "eco: the design has unrouted nets."
    }

    if {[info exists ::env(FILL_CELLS)] && $::env(FILL_CELLS) ne ""} {
        filler_placement $::env(FILL_CELLS)
    }
    global_connect
    check_placement -verbose
    check_supply eco
}

check_constraints eco
port_hold eco $::env(ECO_HOLD_SLACK_MARGIN)
# Written before any extraction in this session, which would drop the
# router's patches.
orfs_write_db $::env(RESULTS_DIR)/$eco_output.odb
orfs_write_sdc $::env(RESULTS_DIR)/$eco_output.sdc
