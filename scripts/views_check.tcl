# Read-back of the abstract LEF and one corner's timing model, as a parent reads them

set corner $::env(VIEWS_CORNER)
set views $::env(VIEWS_DIR)
set design $::env(DESIGN_NAME)
set models $::env(VIEWS_MODELS)
set readback $::env(VIEWS_READBACK)

set ::failures 0
proc fail {message} {
    incr ::failures
    puts "FAIL  views $::corner: $message"
}

# Physical views
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_lef $views/lef/$design.lef
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL" || ![$master isBlock]} {
    error "views: $design.lef holds no block named $design"
}

# Ports of the netlist
set netlist [open $views/netlist/$design.v]
set ports [dict create]
set in_module 0
while {[gets $netlist line] >= 0} {
    if {[regexp "^module $design\\M" $line]} {
        set in_module 1
    } elseif {$in_module && [regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([\w$]+)\s*;} $line -> direction high low name]} {
        if {$high eq ""} {
            dict set ports $name $direction
        } else {
            for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
                dict set ports "$name\[$bit\]" $direction
            }
        }
    } elseif {$in_module && [regexp {^\s*(wire|endmodule)\M} $line]} {
        break
    }
}
close $netlist
if {![dict size $ports]} {
    error "views: no ports of $design in $design.v"
}

# LEF pins against the netlist
set pins [dict create]
set supply {}
set supply_names {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {[$mterm getSigType] in {POWER GROUND}} {
        set layers {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend layers [[$box getTechLayer] getName]
            }
        }
        lappend supply "$name on [join [lsort -unique $layers] { and }]"
        lappend supply_names $name
        continue
    }
    dict set pins $name [string tolower [$mterm getIoType]]
}
foreach {name direction} $ports {
    if {![dict exists $pins $name]} {
        fail "port $name of the netlist has no pin in the LEF"
    } elseif {[dict get $pins $name] ne $direction} {
        fail "pin $name is [dict get $pins $name] in the LEF and $direction in the netlist"
    }
}
foreach name [dict keys $pins] {
    if {![dict exists $ports $name]} {
        fail "LEF pin $name is no port of the netlist"
    }
}
if {[llength $supply] != 2} {
    fail "the LEF has [llength $supply] supply pins, not VDD and VSS"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
puts [format "views: %s LEF %s, %.3f x %.3f um, %d signal pins, %s" $corner $design \
    [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}] \
    [dict size $pins] [join $supply ", "]]

# Timing models
# The late model serves setup and the early one hold. Models without an early
# twin (release 1.0) are read alone, so their late arcs serve hold as well.
set late $models/${design}_$corner.lib
set early $models/${design}_${corner}_early.lib
if {[file exists $early]} {
    read_liberty -max $late
    read_liberty -min $early
    puts "views: $corner models [file tail $late] (max) and [file tail $early] (min) from $models"
} else {
    read_liberty $late
    puts "views: $corner model [file tail $late] from $models, without an early model"
}
set cell [get_lib_cells -quiet ${design}_$corner/$design]
if {$cell eq ""} {
    error "views: ${design}_$corner.lib holds no cell $design"
}

# A parent with the block alone
# Every port of the block goes to a port of the parent of the same name.
set parent_file $::env(OBJECTS_DIR)/views_parent_$corner.v
set parent [open $parent_file w]
set buses [dict create]
set widths [dict create]
foreach {name direction} $ports {
    if {[regexp {^(.+)\[(\d+)\]$} $name -> bus bit]} {
        dict set buses $bus $direction
        dict lappend widths $bus $bit
    } else {
        dict set buses $name $direction
    }
}
puts $parent "module ${design}_parent ([join [dict keys $buses] {, }]);"
set connections {}
foreach {name direction} $buses {
    if {[dict exists $widths $name]} {
        set bits [dict get $widths $name]
        puts $parent "  $direction \[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] $name;"
    } else {
        puts $parent "  $direction $name;"
    }
    lappend connections ".$name\($name\)"
}
puts $parent "  $design block ([join $connections {, }]);"
puts $parent "endmodule"
close $parent
read_verilog $parent_file
link_design ${design}_parent
file delete $parent_file

# Model pins against the netlist, and their arcs
# write_timing_model gives the supplies as plain input pins. They are taken
# as the LEF's supply pins and left out of the count.
set model_pins 0
set model_supplies {}
foreach port [get_lib_pins ${design}_$corner/$design/*] {
    if {[$port is_bus]} continue
    set name [get_name $port]
    set direction [get_property $port direction]
    if {$name in $supply_names} {
        lappend model_supplies "$name $direction"
        continue
    }
    incr model_pins
    if {![dict exists $ports $name]} {
        fail "pin $name of the model is no port of the netlist"
    } elseif {[dict get $ports $name] ne $direction} {
        fail "pin $name is $direction in the model and [dict get $ports $name] in the netlist"
    }
}
if {$model_pins != [dict size $ports]} {
    fail "the model has $model_pins pins and the netlist [dict size $ports] ports"
}

set untimed_inputs {}
set untimed_outputs {}
foreach {name direction} $ports {
    set pin [get_pins -quiet block/$name]
    if {$pin eq "" || $name in {clk ring_clk}} continue
    set arcs 0
    foreach clock {clk ring_clk} {
        incr arcs [llength [get_timing_edges -from [get_pins block/$clock] -to $pin]]
    }
    if {!$arcs} {
        if {$direction eq "input"} {
            lappend untimed_inputs $name
        } else {
            lappend untimed_outputs $name
        }
    }
}
foreach clock {clk ring_clk} {
    if {![llength [get_timing_edges -from [get_pins block/$clock]]]} {
        fail "no arc starts at the clock pin $clock"
    }
}

# Port budgets of the functional mode, from the mean clock arrival
# An input's budget is the delay outside from the mean arrival at the
# registers, so at the block's clock pin it becomes the budget plus that
# arrival. An output's becomes the budget less the arrival.
set arrival [dict create]
set figures [open $models/${design}_$corner.arrival]
while {[gets $figures line] >= 0} {
    dict set arrival {*}$line
}
close $figures

# Clocks and budgets as the model's session resolved them
set resolved [open $views/sdc/${design}_func_$corner.sdc]
set budgets {}
set clock_lines {}
set loads [dict create]
while {[gets $resolved line] >= 0} {
    if {[regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\w+)\}\] -(min|max) .*\[get_ports \{(.+)\}\]$} $line -> kind value clock side port]} {
        lappend budgets [list $kind $value $clock $side $port]
    } elseif {[regexp {^(create_clock|set_clock_uncertainty) } $line]} {
        lappend clock_lines $line
    } elseif {[regexp {^set_load -pin_load (\S+) \[get_ports \{(.+)\}\]$} $line -> load port]} {
        dict set loads $port $load
    }
}
close $resolved
if {[llength $clock_lines] != 6} {
    error "views: [llength $clock_lines] clock lines in ${design}_func_$corner.sdc, not 2 clocks with 2 uncertainties each"
}
foreach line $clock_lines {
    eval $line
}

# The clocks must be propagated. With ideal clocks the model's registers lose
# its clock tree path, and the ports read off by the whole insertion delay.
set_propagated_clock [all_clocks]
foreach budget $budgets {
    lassign $budget kind value clock side port
    set offset [dict get $arrival $clock]
    if {$kind eq "input"} {
        set_input_delay -clock $clock -$side -add_delay [expr {$value + $offset}] [get_ports $port]
    } else {
        set_output_delay -clock $clock -$side -add_delay [expr {$value - $offset}] [get_ports $port]
    }
}
foreach port [all_outputs] {
    set name [get_full_name $port]
    if {![dict exists $loads $name]} {
        error "views: output $name has no load in ${design}_func_$corner.sdc"
    }
    set_load [dict get $loads $name] $port
}

proc worst_path_slack {side args} {
    set paths [find_timing_paths -path_delay $side -sort_by_slack {*}$args]
    if {![llength $paths]} {
        return "none"
    }
    return [format "%.1f" [get_property [lindex $paths 0] slack]]
}
puts "views: $corner model supply pins: [join $model_supplies {, }]"
puts "views: $corner model [llength $budgets] port budgets, [expr {[dict size $ports] - [llength $untimed_inputs] - [llength $untimed_outputs]}]\
    of [dict size $ports] ports with arcs; without: [llength $untimed_inputs] inputs ([lrange $untimed_inputs 0 3]),\
    [llength $untimed_outputs] outputs ([lrange $untimed_outputs 0 3] ...)"

# The resets are bounded by set_max_delay in the constraints, so the worst
# slack of the data ports leaves them out. They are compared below.
set resets {rst_n ring_rst_n}
set data_inputs {}
foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ni $resets} {
        lappend data_inputs $port
    }
}
puts "views: $corner model port slack, inputs setup [worst_path_slack max -from $data_inputs]\
    hold [worst_path_slack min -from $data_inputs], outputs setup [worst_path_slack max -to [all_outputs]]\
    hold [worst_path_slack min -to [all_outputs]] ps"

# Model against flat, port by port
# A port's slack is the worse of its rise and fall. The model may read worse
# than flat timing, but never better by more than 2 ps. The outputs are also
# compared at the further loads of the flat slack.
set tolerance 2.0
set ::optimistic 0

proc worse {a b} {
    if {$a eq "none"} {
        return $b
    } elseif {$b eq "none"} {
        return $a
    }
    return [expr {min($a, $b)}]
}

proc compare {label flat_file model_file names} {
    global ports resets tolerance late
    if {![file exists $flat_file]} {
        error "views: no flat slack in $flat_file; run make views first"
    }
    set flat [dict create]
    set table [open $flat_file]
    while {[gets $table line] >= 0} {
        if {[string match "#*" $line]} continue
        lassign $line name setup_rise setup_fall hold_rise hold_fall
        dict set flat $name [list [worse $setup_rise $setup_fall] [worse $hold_rise $hold_fall]]
    }
    close $table
    if {[dict size $flat] != [llength $names]} {
        fail "$label: the flat slack holds [dict size $flat] ports, not [llength $names]"
    }

    set table [open $model_file w]
    puts $table "# port setup_rise setup_fall hold_rise hold_fall, ps, [file tail $late] in a parent, $label"
    set worst [dict create]
    foreach name $names {
        set slacks {}
        foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
            set slack [get_property [get_ports $name] $property]
            if {![string is double -strict $slack] || abs($slack) > 1e20} {
                set slack none
            }
            lappend slacks $slack
        }
        puts $table "$name [join $slacks]"
        if {![dict exists $flat $name]} {
            fail "$label: port $name has no flat slack"
            continue
        }
        set group [expr {$name in $resets ? "resets" : "[dict get $ports $name]s"}]
        foreach side {setup hold} model [list [worse {*}[lrange $slacks 0 1]] [worse {*}[lrange $slacks 2 3]]] \
            reference [dict get $flat $name] {
            if {$reference eq "none"} continue
            if {$model eq "none"} {
                set difference inf
            } else {
                set difference [expr {$model - $reference}]
                if {![dict exists $worst $group $side] || $difference > [lindex [dict get $worst $group $side] 0]} {
                    dict set worst $group $side [list $difference $name]
                }
            }
            if {$difference > $tolerance} {
                incr ::optimistic
                if {$::optimistic <= 10} {
                    fail "$label, $side of $name: model $model ps, flat $reference ps"
                }
            }
        }
    }
    close $table

    set summary {}
    foreach group {inputs outputs resets} {
        foreach side {setup hold} {
            if {[dict exists $worst $group $side]} {
                lassign [dict get $worst $group $side] difference name
                lappend summary [format "%s %s %+.1f (%s)" $group $side $difference $name]
            }
        }
    }
    puts "views: $::corner model minus flat slack, $label, worst port: [join $summary {, }] ps"
}

set names {}
foreach {name direction} $ports {
    if {$name ni {clk ring_clk}} {
        lappend names $name
    }
}
compare "constraints' load" $views/readback/flat_$corner.txt $readback/model_$corner.txt $names

set outputs {}
foreach port [all_outputs] {
    lappend outputs [get_full_name $port]
}
foreach load $::env(VIEWS_LOADS) {
    set_load $load [all_outputs]
    compare "outputs at $load fF" $views/readback/flat_${corner}_${load}fF.txt $readback/model_${corner}_${load}fF.txt $outputs
}

if {$::optimistic > 10} {
    fail "[expr {$::optimistic - 10}] more port checks read better in the model than flat"
}
if {$::failures} {
    error "views: $::failures read-back failures at $corner"
}
puts "views: $corner LEF and model read back, no port better than flat by more than $tolerance ps"
