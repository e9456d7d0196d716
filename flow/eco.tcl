# Repair on the routed database (ECO), in a session of its own
#
# Not in the flow yet. Both of its runs in runs/045 were stopped when the
# router, rerouting 140 nets, counted over a million markers. The cause is
# that extract_parasitics drops the router's patches from the database it
# runs on (as signoff's documentation says), and this script extracted the
# very database that it then routed again. The extraction is now made in a
# session of its own (flow/eco_extract.tcl), which writes 5_4_eco.spef, and
# this session only reads that file. So run, the router found no marker up
# to 20% of its first pass and then stopped on DRT-1231 (a scan enable pin
# with no access point) on nets that the repair had not touched; their wires
# are to be destroyed too before the next try.
#
# Reads the routed and filled database, times it with extracted parasitics
# at both corners, repairs slew, capacitance, setup and hold, and routes again
# only the nets whose pins changed. Writes 5_route.odb and 5_route.sdc, which
# the final stage reads. With nothing to repair the database passes unchanged.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
source [file dirname [info script]]/checks.tcl

set block [ord::get_db_block]

# Constraints with the tree, as after the clock tree
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
free_scan_enable

# Extracted parasitics at every corner (one set of rules), from the file that
# flow/eco_extract.tcl wrote in its own session
proc read_extraction {} {
    set spef [file join $::env(RESULTS_DIR) 5_4_eco.spef]
    if {![file readable $spef]} {
        utl::error FLW 965 "eco: $spef is missing; run flow/eco_extract.tcl first."
    }
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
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

read_extraction
lassign [eco_figures before] setup hold slew cap

set setup_margin [expr {$::env(ECO_SETUP_SLACK_MARGIN) * 1e-12}]
set hold_margin [expr {$::env(ECO_HOLD_SLACK_MARGIN) * 1e-12}]
if {$setup >= $setup_margin && $hold >= $hold_margin && $slew == 0 && $cap == 0} {
    utl::info FLW 961 "eco: nothing to repair."
} else {
    # What each instance is and where it stands before the repair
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
    # The routing layers and adjustments of the global route stage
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
    repair_design_helper
    repair_timing_helper
    slvt_share eco 1

    # Only new and resized cells move: every other cell is locked while the
    # placement is legalized.
    set changed {}
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![info exists before($name)]} {
            lappend changed $inst
        } elseif {[lindex $before($name) 0] ne [[$inst getMaster] getName]} {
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

    # Nets whose pins changed or moved lose their wires and are routed again.
    set nets [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set moved [expr {![info exists before($name)]
            || [lindex $before($name) 0] ne [[$inst getMaster] getName]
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
    foreach net [dict values $nets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    utl::info FLW 963 "eco: [llength $changed] cells new or resized, [dict size $nets] nets routed again."

    global_connect
    global_route -end_incremental

    set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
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
# Written before any extraction in this session, which would drop the
# router's patches.
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
