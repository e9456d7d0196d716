# Before clock tree synthesis

set block [ord::get_db_block]

# Clock gates to their registers
# Each gate goes to the centre of its own registers, so its branch is short
# and starts where the tree can reach it at about the same latency as its
# neighbours. The tree step legalizes it with the buffers.
foreach inst [$block getInsts] {
    set gclk [$inst findITerm GCLK]
    if {$gclk eq "NULL"} continue
    set count 0
    set x 0
    set y 0
    foreach iterm [[$gclk getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [[$iterm getInst] getLocation] sink_x sink_y
        incr x $sink_x
        incr y $sink_y
        incr count
    }
    if {$count == 0} continue
    $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
}

# Macro clock pins off the clock net
# The tree builder puts macros on a tree of their own, apart from the
# registers. Their pins are taken off here and get leaf buffers of the
# register tree in post_cts.tcl.
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            utl::error FLW 930 "[$inst getName]/[[$iterm getMTerm] getName] has no clock net."
        }
        lappend ::macro_clock_pins [list $iterm [$net getName]]
        $iterm disconnect
    }
}
utl::info FLW 931 "[llength $::macro_clock_pins] macro clock pins held out of the tree."
