# Checks and limits used by the hooks

# Constraints as the timer sees them. An endpoint without a constraint, a
# register without a clock or a combinational loop fails the stage.
proc check_constraints {stage} {
    with_output_to_variable report {
        check_setup -verbose -unconstrained_endpoints -multiple_clock -loops -generated_clocks
    }

    # The timer counts a clock pin held by a tie cell as unclocked. Only the
    # spare flops have one, and sign-off takes them as constant.
    with_output_to_variable unclocked {
        check_setup -verbose -no_clock
    }
    set tied 0
    foreach line [split $unclocked \n] {
        if {![string match "  *" $line]} continue
        set pin [string trim $line]
        set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
        set driver {}
        if {[llength $net] == 1} {
            set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        }
        if {[llength $driver] == 1 && [string match TIE* [get_property [get_cells -of_objects $driver] ref_name]]} {
            incr tied
        } else {
            append report "Unclocked register pin, not tied: $pin\n"
        }
    }

    if {[string trim $report] ne ""} {
        puts $report
        utl::error FLW 910 "$stage: check_setup is not clean."
    }
    utl::info FLW 911 "$stage: check_setup is clean ($tied register clock pins tied)."
}

# SLVT cells against the limit of the platform, in percent of the standard
# cells. With repair, the SLVT cells with the most slack go back to LVT until
# the share is within the limit. Without it, a share over the limit fails.
proc slvt_cells {} {
    set cells 0
    set slvt {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} continue
        incr cells
        if {[string match *_ASAP7_75t_SL [$master getName]]} {
            lappend slvt $inst
        }
    }
    return [list $cells $slvt]
}

proc slvt_share {stage {repair 0}} {
    set limit $::env(SLVT_LIMIT_PCT)
    lassign [slvt_cells] cells slvt
    set allowed [expr {int(floor($limit / 100.0 * $cells))}]
    set excess [expr {[llength $slvt] - $allowed}]

    if {$repair && $excess > 0} {
        set ranked {}
        foreach inst $slvt {
            set slack 1e30
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal]} continue
                set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
                if {$pin eq ""} continue
                set slack [expr {min($slack, [get_property $pin slack_max])}]
            }
            lappend ranked [list $slack $inst]
        }
        set least 1e30
        foreach entry [lrange [lsort -real -decreasing -index 0 $ranked] 0 [expr {$excess - 1}]] {
            lassign $entry slack inst
            set master [$inst getMaster]
            set twin [[ord::get_db] findMaster [regsub {_SL$} [$master getName] _L]]
            if {$twin eq "NULL"} {
                utl::error FLW 914 "$stage: no LVT twin of [$master getName]."
            }
            $inst swapMaster $twin
            set least [expr {min($least, $slack)}]
        }
        utl::info FLW 915 [format "%s: %d SLVT cells back to LVT, the tightest with %.1f ps of slack." \
            $stage $excess $least]
        lassign [slvt_cells] cells slvt
    }

    set share [expr {$cells ? 100.0 * [llength $slvt] / $cells : 0.0}]
    utl::info FLW 912 [format "%s: %d of %d cells are SLVT (%.1f%%, limit %s%%)." \
        $stage [llength $slvt] $cells $share $limit]
    if {$share > $limit} {
        utl::error FLW 913 "$stage: SLVT share over its limit."
    }
}

# Supply pins and grid. Every supply pin of every instance must sit on VDD or
# VSS, and the grid must reach every placed instance. Before placement only the
# grid itself is checked, because the ties that the floorplan adds sit wherever
# their loads were then.
proc check_supply {stage {floorplanning 0}} {
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getName] ni {VDD VSS}} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $open]} {
        utl::error FLW 920 "$stage: [llength $open] supply pins are not connected, for example [lrange $open 0 4]."
    }

    # The kit gives M8 and M9 no resistance, which stops the grid analysis
    # (PSM-0021), so they get the extraction rules' values first.
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
    set options [expr {$floorplanning ? "-floorplanning" : ""}]
    foreach supply {VDD VSS} {
        if {![check_power_grid -net $supply {*}$options]} {
            utl::error FLW 922 "$stage: the $supply grid is not connected."
        }
    }
    utl::info FLW 921 "$stage: supply pins and grid connected."
}

# Scan enable free in the flow
# The functional constraints hold scan_en at 0, and repair skips a constant
# net. The flow lets it switch so that it gets its buffer tree and the shift
# paths their hold repair. Its paths only have to settle within one shift
# period, 10 ns. Sign-off keeps the case analysis in both modes.
proc free_scan_enable {} {
    unset_case_analysis [get_ports scan_en]
    set_max_delay 10000 -ignore_clock_latency -from [get_ports scan_en]
    set_min_delay 0 -ignore_clock_latency -from [get_ports scan_en]
}

# Worst paths of both corners and a summary, after the tree
proc stage_reports {stage} {
    set paths $::env(REPORTS_DIR)/${stage}_paths.rpt
    report_checks -scenes slow -path_delay max -group_path_count 20 -endpoint_path_count 1 \
        -format full_clock -fields {fanout capacitance slew} -digits 1 > $paths
    report_checks -scenes slow -path_delay max -group_path_count 20 -endpoint_path_count 1 \
        -format end >> $paths
    report_checks -scenes fast -path_delay min -group_path_count 20 -endpoint_path_count 1 \
        -format full_clock -fields {fanout capacitance slew} -digits 1 >> $paths
    report_checks -scenes slow -path_delay min -group_path_count 5 -endpoint_path_count 1 \
        -format end >> $paths

    set summary $::env(REPORTS_DIR)/${stage}_timing.rpt
    report_worst_slack -max -digits 1 > $summary
    report_tns -max -digits 1 >> $summary
    report_worst_slack -min -digits 1 >> $summary
    report_tns -min -digits 1 >> $summary
    report_clock_skew -setup -digits 1 >> $summary
    set file [open $summary a]
    puts $file [format "design area %.0f um2" [expr {[rsz::design_area] * 1e12}]]
    puts $file "max slew violations [sta::max_slew_violation_count]"
    puts $file "max capacitance violations [sta::max_capacitance_violation_count]"
    close $file
    puts [exec cat $summary]
}

# Worst hold of the port paths at each corner, as this session reads them,
# against the stage's hold margin (ps). Endpoints under it are named, and the
# record of the run says why they stand.
proc port_hold {stage margin} {
    foreach corner $::env(CORNERS) {
        foreach {side selection} [list inputs [list -from [all_inputs -no_clocks]] outputs [list -to [all_outputs]]] {
            set worst ""
            set under {}
            foreach path [find_timing_paths -path_delay min {*}$selection -corner $corner \
                              -group_path_count 1000 -endpoint_path_count 1] {
                set slack [get_property $path slack]
                set endpoint [get_full_name [get_property $path endpoint]]
                if {$worst eq "" || $slack < [lindex $worst 0]} {
                    set worst [list $slack [get_full_name [get_property $path startpoint]] $endpoint]
                }
                if {$slack < $margin} {
                    lappend under [format "%s (%.1f ps)" $endpoint $slack]
                }
            }
            if {$worst eq ""} {
                utl::error FLW 916 "$stage: no hold path for the $side at $corner."
            }
            lassign $worst slack from to
            utl::info FLW 917 [format "%s: port hold, %s, %.1f ps at %s (%s to %s), margin %s ps, %d endpoints under it." \
                $stage $side $slack $corner $from $to $margin [llength $under]]
            if {[llength $under]} {
                utl::warn FLW 918 "$stage: port hold under the margin at $corner: [lrange $under 0 9]"
            }
        }
    }
}
