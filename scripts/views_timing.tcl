# Parasitics, timing model and constraints of the final layout at one corner

set corner $::env(VIEWS_CORNER)
set views $::env(VIEWS_DIR)
set design $::env(DESIGN_NAME)
file mkdir $views/lib $views/spef $views/sdc $views/readback $::env(VIEWS_WORK)

# One corner a session
# With several corners loaded, write_timing_model gives the fast view the
# slow corner's clock to output, which hides hold misses at the parent. The
# Makefile therefore runs this script once for each corner.
set kit_libs [dict get {SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES} $corner]
source $::env(PLATFORM_TCL)
foreach lib [concat $::env($kit_libs) $::env(ADDITIONAL_LIBS)] {
    read_liberty $lib
}
read_db $::env(VIEWS_RESULTS)/6_final.odb

# Extraction
# The rules hold no via resistance, so the cut layers keep the kit's values
# that the database carries. Nothing is written back to the database, since
# extraction drops the router's patches from it.
set cuts {}
foreach name {V1 V2 V3 V4 V5 V6 V7 V8} {
    set resistance [[[ord::get_db_tech] findLayer $name] getResistance]
    if {$resistance <= 0} {
        error "views: cut layer $name has no resistance in the database"
    }
    lappend cuts [format "%s %.1f" $name $resistance]
}
puts "views: $corner cut resistance in ohm, [join $cuts {, }]"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $views/spef/${design}_$corner.spef
write_spef $spef
read_spef $spef

# Constraints of the functional mode
# The port budgets count from the mean clock arrival, which needs the
# parasitics, so the SDC comes after them. write_timing_model adds the delay
# of a clock port's driving cell to every arc (about 23 ps at TT here), so the clock ports
# are left without one. Data inputs keep the BUFx4 that the port budgets
# assume.
rename ::set_driving_cell ::views_set_driving_cell
proc ::set_driving_cell {args} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set ports {}
    foreach port [lindex $args end] {
        if {[get_full_name $port] ni $clock_ports} {
            lappend ports $port
        } else {
            lappend ::clock_drivers [list [lrange $args 0 end-1] $port]
        }
    }
    ::views_set_driving_cell {*}[lrange $args 0 end-1] $ports
}
set ::clock_drivers {}
set ::clock_tree_built 1
source constraints/func.sdc
rename ::set_driving_cell {}
rename ::views_set_driving_cell ::set_driving_cell

write_sdc -no_timestamp $views/sdc/${design}_func_$corner.sdc

# Timing model
# write_timing_model leaves out the derates and writes only the late clock to
# output. scripts/views_arcs.py sets the port arcs from the flat slack below.
write_timing_model -library_name ${design}_$corner -cell_name $design $::env(VIEWS_WORK)/${design}_$corner.lib

# Figures for the run record
# The mean arrivals go beside the model, because the parent's budgets count
# from them (constraints/common.sdc). scripts/views_check.tcl reads them back.
set figures [open $views/lib/${design}_$corner.arrival w]
foreach clock {clk ring_clk} {
    set arrival [mean_clock_arrival $clock]
    puts $figures "$clock $arrival"
    puts [format "views: %s mean arrival of %s %.1f ps" $corner $clock $arrival]
}
close $figures

# Flat timing as sign-off reads it
# The clock ports get their driving cell back, because sign-off times the
# ports with it. Its delay is derated late at the reference register and early
# at the capturing one, which costs about 3 ps of input slack at SS.
foreach driver $::clock_drivers {
    lassign $driver options port
    set_driving_cell {*}$options $port
}

proc worst_path_slack {side args} {
    set paths [find_timing_paths -path_delay $side -sort_by_slack {*}$args]
    if {![llength $paths]} {
        return "none"
    }
    return [format "%.1f" [get_property [lindex $paths 0] slack]]
}
puts "views: $corner flat slack setup [worst_path_slack max] hold [worst_path_slack min] ps"

# The resets are bounded by set_max_delay in the constraints, so the worst
# slack of the data ports leaves them out.
set data_inputs {}
foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ni {rst_n ring_rst_n}} {
        lappend data_inputs $port
    }
}
puts "views: $corner flat port slack, inputs setup [worst_path_slack max -from $data_inputs]\
    hold [worst_path_slack min -from $data_inputs], outputs setup [worst_path_slack max -to [all_outputs]]\
    hold [worst_path_slack min -to [all_outputs]] ps"

# Flat slack of every port
# One line a port: setup rise and fall, hold rise and fall, as the port's own
# transition. The arcs of the models and the read-back both start from it.
proc port_slack {port property} {
    set slack [get_property $port $property]
    if {![string is double -strict $slack] || abs($slack) > 1e20} {
        return none
    }
    return [format "%.3f" $slack]
}
proc write_port_slack {file heading ports} {
    set table [open $file w]
    puts $table "# port setup_rise setup_fall hold_rise hold_fall, ps, $heading"
    foreach port $ports {
        set slacks {}
        foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
            lappend slacks [port_slack $port $property]
        }
        puts $table "[get_full_name $port] [join $slacks]"
    }
    close $table
}
write_port_slack $views/readback/flat_$corner.txt "flat timing of $design at $corner" \
    [concat [all_inputs -no_clocks] [all_outputs]]

# Output slack at other loads
# The block's output wires make the flat delay grow faster with load than the
# driver's table that write_timing_model gives, so the clock-to-output tables
# are also set from these. OpenSTA times a load that is set after the
# parasitics wrongly until the SPEF is read again, so each load reads it again.
foreach load $::env(VIEWS_LOADS) {
    set_load -pin_load $load [all_outputs]
    read_spef $spef
    write_port_slack $views/readback/flat_${corner}_${load}fF.txt \
        "flat timing of $design at $corner, outputs at $load fF" [all_outputs]
}
