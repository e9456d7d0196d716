# Before clock tree synthesis

set block [ord::get_db_block]

# Clock root at the port
# The placer's repair may have buffered the long port net. Those buffers go,
# and one strong root buffer sits at the pin, so that the port's driver sees
# one short wire. The root's master is kept out of the tree builder's buffer
# list, since the builder passes over nets that its own buffers drive.
proc clock_root {port_name master_name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port_name]
    set net [$bterm getNet]
    set loads {}
    set buffers {}
    set nets [list $net]
    while {[llength $nets]} {
        set current [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[string match BUF* [[$inst getMaster] getName]]} {
                lappend buffers $inst
                lappend nets [[$inst findITerm Y] getNet]
            } else {
                lappend loads $iterm
            }
        }
    }
    foreach inst $buffers {
        set output [[$inst findITerm Y] getNet]
        odb::dbInst_destroy $inst
        if {$output ne $net} {
            odb::dbNet_destroy $output
        }
    }
    # The root's instance and its net have different names: a SPEF reader
    # takes the net's node clk_root:1 for a pin of an instance clk_root and
    # leaves the net without its wire (STA-1652), and a Verilog reader cannot
    # take a cell and a wire of one name.
    set root [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] ${port_name}_root_cell]
    [$root findITerm A] connect $net
    set root_net [odb::dbNet_create $block ${port_name}_root]
    $root_net setSigType CLOCK
    [$root findITerm Y] connect $root_net
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $root_net
    }

    # Beside the pin, inside the core
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    set core [$block getCoreArea]
    # Locked, because the tree builder otherwise moves its root's driver to
    # the middle of the sinks, and the port would drive the long wire.
    set site [lindex [$block getRows] 0]
    set site_width [[$site getSite] getWidth]
    set row_height [[$site getSite] getHeight]
    set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax] - [[$root getMaster] getWidth])}]
    set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax] - 2 * $row_height)}]
    set x [expr {[$core xMin] + ($x - [$core xMin]) / $site_width * $site_width}]
    set y [expr {[$core yMin] + ($y - [$core yMin]) / $row_height * $row_height}]
    foreach row [$block getRows] {
        if {[[$row getBBox] yMin] == $y} {
            $root setOrient [$row getOrient]
        }
    }
    $root setLocation $x $y
    $root setPlacementStatus LOCKED
    utl::info FLW 945 "[llength $buffers] buffers removed from $port_name, root $master_name drives [llength $loads] pins."
}

# The tree's own cells are SLVT. They take about 13% off the insertion of
# LVT (runs/046) and add under 1% to the SLVT share.
set ::clock_vt SL
set ::gate_cluster_size 24
# Each buffer on the clones' test enable drives at most 8 of them.
set ::se_cluster_size 8
set ::se_buffer_master BUFx4_ASAP7_75t_L

clock_root clk BUFx24_ASAP7_75t_$::clock_vt
set ::clock_root_net clk_root

# Clock gates cloned to local clusters of their registers
source [file join [file dirname [info script]] clock_sizes.tcl]
source [file join [file dirname [info script]] clock_gates.tcl]

# Macro clock pins on buffers of their own
# The tree builder puts macros on a tree of their own, apart from the
# registers. Each macro clock pin therefore gets a buffer beside it, which
# the builder clusters with the cluster drivers around it like any other
# sink. Hung on the leaf nets after the tree was built, in runs/051, ten of
# these buffers loaded one leaf, which became the slowest of the tree and
# clocked its macros 26 to 39 ps after their feeders.
set halo 3000
set index 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            utl::error FLW 930 "[$inst getName]/[[$iterm getMTerm] getName] has no clock net."
        }
        set pin_box [$iterm getBBox]
        set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        if {$pin_x < ([$box xMin] + [$box xMax]) / 2} {
            set x [expr {[$box xMin] - $halo}]
        } else {
            set x [expr {[$box xMax] + $halo}]
        }
        set name clkbuf_macro_$index
        set master_name [driver_size buffer 1 0]_ASAP7_75t_$::clock_vt
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
        [$buffer findITerm A] connect $net
        set pin_net [odb::dbNet_create $block ${name}_net]
        $pin_net setSigType CLOCK
        [$buffer findITerm Y] connect $pin_net
        $iterm disconnect
        $iterm connect $pin_net
        $buffer setLocation $x $pin_y
        $buffer setPlacementStatus PLACED
        incr index
    }
}
utl::info FLW 931 "$index macro clock pins on buffers of their own."
global_connect
