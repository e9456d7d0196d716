# Leaf buffers of the clock tree in local groups

# The builder wires each last branch point of its H-tree to its leaf buffers
# as one net, which ran to 7 to 16 leaves over up to 156 um in runs/051. The
# far leaves arrived 35 ps after the near ones, with input slews of up to
# 150 ps at SS. Each such net therefore drives a buffer for every local group
# of leaves, placed in the middle of the group, so that every leaf is equally
# deep and has a short wire. On the tree of runs/051, groups of 4, 5 and 6
# leaves gave 48.4 to 48.6 ps of skew at SS by estimate, and groups of 3
# gave 56.4 ps.
set ::leaf_group_size 4

proc sink_driver {inst} {
    return [expr {[$inst findITerm GCLK] ne "NULL" || [string match clkdrv_* [$inst getName]] ||
                  [string match clkbuf_macro_* [$inst getName]]}]
}

# A builder buffer with a connected output, or else ""
proc tree_output {inst} {
    if {![string match BUFx* [[$inst getMaster] getName]] || [sink_driver $inst]} {
        return ""
    }
    set output [[$inst findITerm Y] getNet]
    return [expr {$output eq "NULL" ? "" : $output}]
}

# Leaf buffers and the sinks beside them, by parent net
# A leaf buffer drives sinks only. The builder also hangs a sink now and then
# on the net above the leaves, and such a sink joins the groups there.
proc leaf_parents {net_name} {
    set parents [dict create]
    set nets [list [[ord::get_db_block] findNet $net_name]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        set members {}
        set leaves 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[sink_driver $inst]} {
                lappend members $inst
                continue
            }
            set output [tree_output $inst]
            if {$output eq ""} continue
            set leaf 1
            foreach load [$output getITerms] {
                if {[$load isInputSignal] && [tree_output [$load getInst]] ne ""} {
                    set leaf 0
                }
            }
            if {$leaf} {
                lappend members $inst
                incr leaves
            } else {
                lappend nets $output
            }
        }
        if {$leaves} {
            dict set parents [$net getName] $members
        }
    }
    return $parents
}

proc group_leaf_buffers {net_name} {
    set block [ord::get_db_block]
    set added 0
    dict for {parent members} [leaf_parents $net_name] {
        set driver [[[$block findNet $parent] getFirstOutput] getInst]
        set lib_cell [lindex [get_lib_cells */[[$driver getMaster] getName]] 0]
        set sinks [lmap member $members {concat [list $member] [$member getLocation]}]
        set k [expr {([llength $sinks] + $::leaf_group_size - 1) / $::leaf_group_size}]
        foreach group [gate_clusters $sinks $k] {
            set name clkbuf_group_$added
            set cell [make_instance $name $lib_cell]
            # make_net appends a number to the name, so the net is renamed.
            set group_net [make_net clknet_group_$added]
            [sta::sta_to_db_net $group_net] rename clknet_group_$added
            connect_pin [get_nets $parent] [sta::Instance_find_pin $cell A]
            connect_pin $group_net [sta::Instance_find_pin $cell Y]
            set x 0
            set y 0
            foreach sink $group {
                set member [lindex $sink 0]
                set input [expr {[$member findITerm GCLK] ne "NULL" ? "CLK" : "A"}]
                set pin [get_pins [$member getName]/$input]
                disconnect_pin [get_nets $parent] $pin
                connect_pin $group_net $pin
                incr x [lindex $sink 1]
                incr y [lindex $sink 2]
            }
            set buffer [sta::sta_to_db_inst $cell]
            $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
            $buffer setPlacementStatus PLACED
            [sta::sta_to_db_net $group_net] setSigType CLOCK
            incr added
        }
    }
    utl::info FLW 936 "$added buffers above the leaf buffers of $net_name, at most $::leaf_group_size leaves each."
}
