# After clock tree synthesis

set block [ord::get_db_block]

proc tree_buffer {inst} {
    return [string match BUFx* [[$inst getMaster] getName]]
}

# Leaf buffers of each clock net
# We walk down from the net through the tree's buffers. A leaf buffer drives
# at least one register, and its parent is the net on its input. Clock gates
# end the walk.
proc tree_leaves {net_name} {
    set leaves {}
    set nets [list [[ord::get_db_block] findNet $net_name]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![tree_buffer $inst]} continue
            # Dummy loads of the tree builder drive nothing.
            set output [[$inst findITerm Y] getNet]
            if {$output eq "NULL"} continue
            set loads 0
            foreach load [$output getITerms] {
                if {[string match *DF* [[[$load getInst] getMaster] getName]]} {
                    incr loads
                }
            }
            if {$loads} {
                lappend leaves [list $inst $net]
            }
            lappend nets $output
        }
    }
    return $leaves
}

# Macro clock pins on leaf buffers
# Each macro clock pin gets a buffer of its own, driven from the parent net of
# the nearest register leaf and of the same size as that leaf, so that the
# 25 fF pin arrives with the registers beside it and loads no register leaf.
set halo 3000
set macro_cells [dict create]
foreach entry $::macro_clock_pins {
    set master [[[lindex $entry 0] getInst] getMaster]
    foreach cell [get_cells -quiet -hierarchical -filter "ref_name == [$master getName]" *] {
        dict set macro_cells [[sta::sta_to_db_inst $cell] getName] $cell
    }
}
set added 0
foreach entry $::macro_clock_pins {
    lassign $entry iterm net_name
    set macro [$iterm getInst]
    set pin_box [$iterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

    if {![info exists leaves($net_name)]} {
        set leaves($net_name) [tree_leaves $net_name]
        if {![llength $leaves($net_name)]} {
            utl::error FLW 933 "the tree of $net_name has no leaf buffers."
        }
    }
    set nearest ""
    set best 1e30
    foreach leaf $leaves($net_name) {
        lassign $leaf leaf_inst parent
        lassign [$leaf_inst getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best} {
            set best $distance
            set nearest $leaf
        }
    }
    lassign $nearest leaf_inst parent

    set box [$macro getBBox]
    if {$pin_x < ([$box xMin] + [$box xMax]) / 2} {
        set x [expr {[$box xMin] - $halo}]
    } else {
        set x [expr {[$box xMax] + $halo}]
    }
    # Made through the timer's netlist commands, so that the timing graph
    # holds the new pins.
    set name "clkbuf_macro_$added"
    set master [$leaf_inst getMaster]
    set cell [make_instance $name [lindex [get_lib_cells */[$master getName]] 0]]
    set leaf_net [make_net ${name}_net]
    connect_pin [get_nets [$parent getName]] [sta::Instance_find_pin $cell A]
    connect_pin $leaf_net [sta::Instance_find_pin $cell Y]
    connect_pin $leaf_net [sta::Instance_find_pin [dict get $macro_cells [$macro getName]] [[$iterm getMTerm] getName]]
    set buffer [sta::sta_to_db_inst $cell]
    $buffer setLocation $x $pin_y
    $buffer setPlacementStatus PLACED
    [sta::sta_to_db_net $leaf_net] setSigType CLOCK
    incr added
}
utl::info FLW 934 "$added macro clock pins on leaf buffers of their own."
global_connect
