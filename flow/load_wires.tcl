# A stage's database read with its wires before its constraints
#
# constraints/func.sdc counts the port budgets from the register nearest the
# mean clock arrival (at_mean_arrival of the sign-off SDC helpers), which it
# picks when it is read. Sign-off reads it after its extraction, so it picks
# with the clock wires. A session that reads the constraints first picks on a
# clock without wire delay, and its port budgets then count from another
# register: 1.6 ps of input hold at FF on the final database of runs/051
# (record 054), 2.2 ps between the repair stage's reading and sign-off's in
# runs/055. Every stage session that times or repairs the block therefore
# loads its database with this procedure.
#
# The timer crashes when the constraints are read once the timing graph
# exists (signal 11 in delaysInvalidFromFanin, runs/048), and an estimate
# builds that graph. The wires therefore come in as SPEF: extracted ones on
# the routed database, and elsewhere the estimate of the stage, written by
# estimate_parasitics -spef_file in the session before (one file per corner,
# STEM_slow.spef and STEM_fast.spef). The session estimates again after the
# constraints, so that the nets its repair changes are estimated.

source $::env(SCRIPTS_DIR)/load.tcl

# SPEF files of a stem: one file for every corner, or STEM_CORNER.spef each
proc spef_files {stem} {
    set files [dict create]
    foreach corner $::env(CORNERS) {
        if {[file readable $stem]} {
            dict set files $corner $stem
        } else {
            set file "[file rootname $stem]_$corner.spef"
            if {![file readable $file]} {
                utl::error FLW 990 "load_with_wires: neither $stem nor $file can be read."
            }
            dict set files $corner $file
        }
    }
    return $files
}

# Whether the driver pin NAME (as the timer prints it) drives a net with a load
proc driver_has_loads {name} {
    set block [ord::get_db_block]
    set slash [string last / $name]
    if {$slash < 0} {
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            utl::error FLW 994 "load_with_wires: no pin or port $name."
        }
        set net [$bterm getNet]
    } else {
        # Instance names keep the escapes of the bus brackets in their
        # register or module names, and the timer prints pin names so.
        set inst_name [string range $name 0 [expr {$slash - 1}]]
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {\\ ""} $inst_name]]
        }
        if {$inst eq "NULL"} {
            utl::error FLW 994 "load_with_wires: no instance for $name."
        }
        set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
        if {$iterm eq "NULL"} {
            utl::error FLW 994 "load_with_wires: no pin $name."
        }
        set net [$iterm getNet]
    }
    if {$net eq "NULL"} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return 1
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            return 1
        }
    }
    return 0
}

# Loads ODB (in RESULTS_DIR unless the path is absolute), reads the SPEF of STEM at every corner, then the
# constraints of FLOW_SDC_FILE with the tree built, and reports the reference
# registers that they picked. Every net with wires must be annotated: a net
# that the SPEF misses (a pin not found, STA-1652) times without its wire.
proc load_with_wires {odb stem} {
    source_env_var_if_exists PLATFORM_TCL
    source $::env(SCRIPTS_DIR)/read_liberty.tcl
    if {[file pathtype $odb] ne "absolute"} {
        set odb $::env(RESULTS_DIR)/$odb
    }
    log_cmd read_db $odb
    set_dont_use $::env(DONT_USE_CELLS)
    if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
        log_cmd source $::env(PLATFORM_DIR)/derate.tcl
    }
    log_cmd source $::env(LAYER_PARASITICS_FILE)
    dict for {corner file} [spef_files $stem] {
        log_cmd read_spef -corner $corner $file
    }
    set ::clock_tree_built 1
    uplevel #0 [list source $::env(FLOW_SDC_FILE)]
    foreach {key pin} [array get ::clock_arrival::chosen] {
        lassign [split $key ,] clock register
        utl::info FLW 993 "load_with_wires: $clock port budgets count from $register."
    }
    # Checked after the constraints: the report builds the timing graph, and
    # the constraints crash the timer once that exists.
    # The timer lists the drivers of nets without parasitics, and under each
    # partly annotated driver the loads that the SPEF missed. A driver whose
    # net has no load (clock tree dummy loads, unused macro outputs) has
    # nothing to annotate.
    with_output_to_variable annotation {
        report_parasitic_annotation -report_unannotated
    }
    if {![regexp {Found (\d+) unannotated drivers} $annotation]
        || ![regexp {Found (\d+) partially unannotated drivers} $annotation]} {
        puts $annotation
        utl::error FLW 991 "load_with_wires: the parasitic annotation report could not be read."
    }
    set missing {}
    set section ""
    foreach line [split $annotation \n] {
        if {[regexp {^Found \d+ (partially )?unannotated drivers} $line -> partly]} {
            set section [expr {$partly ne "" ? "partial" : "none"}]
            continue
        }
        if {![regexp {^( +)(\S+)$} $line -> indent name]} continue
        if {$section eq "partial"} {
            if {[string length $indent] > 1} {
                lappend missing $name
            }
        } elseif {$section eq "none" && [driver_has_loads $name]} {
            lappend missing $name
        }
    }
    if {[llength $missing]} {
        utl::error FLW 992 "load_with_wires: [llength $missing] pins without parasitics from $stem, among them [lrange $missing 0 4]."
    }
}
