# Fingerprint 0 fix in spare cells, on release 1.3's final database
#
# The store takes the key's fingerprint from the inverted outputs of the
# context write register (u_intake.write_fingerprint). Its bit 0 is replaced
# by f0 | ~|f[13:1], which in the inverted polarity of QN is
#   zn = g0 & ~(g1 & ... & g13),  gi = ~fi
# built as a NAND/NOR tree over the spare cells of the nearest groups:
#   six NAND2 on bit pairs, three NOR2 on NAND pairs, two NAND2 on the NOR
#   outputs and the bit left over, and the group's AO22 as g0 & (c1 | c2).
# A group's AOI22 with B1 and B2 left on the tie serves as a NAND2. Only pins
# are reconnected here: no cell is added, removed, moved or resized.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_5_release.odb 5_5_release.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set changes {}

proc um {value} {
    return [format %.2f [expr {$value / double($::dbu)}]]
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Fingerprint register
set flops [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^u_intake\.write_fingerprint\\\[(\d+)\\\]} [$inst getName] -> bit]} {
        dict set flops $bit $inst
    }
}
if {[dict size $flops] != 14} {
    utl::error FLW 1001 "fingerprint fix: [dict size $flops] fingerprint flops found, 14 expected."
}
set flop_x 0
set flop_y 0
dict for {bit inst} $flops {
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
        utl::error FLW 1002 "fingerprint fix: bit $bit has no QN net."
    }
    dict set bit_nets $bit $net
    lassign [center $inst] x y
    incr flop_x $x
    incr flop_y $y
}
set flop_point [list [expr {$flop_x / 14}] [expr {$flop_y / 14}]]

# Loads of bit 0 that move to the fixed bit: every one but the scan chain's
# next flop, which keeps the register's own value.
set moved {}
set load_x 0
set load_y 0
foreach iterm [[dict get $bit_nets 0] getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[[$iterm getMTerm] getName] eq "SI"} continue
    lappend moved $iterm
    lassign [center [$iterm getInst]] x y
    incr load_x $x
    incr load_y $y
}
if {[llength $moved] == 0} {
    utl::error FLW 1003 "fingerprint fix: bit 0 drives no store input."
}
set load_point [list [expr {$load_x / [llength $moved]}] [expr {$load_y / [llength $moved]}]]

# Spare groups whose cells are all still on their tie
set groups [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^(spare_\d+)_(\w+)$} [$inst getName] -> group role]} continue
    dict set groups $group $role $inst
}
proc free_cell {group role} {
    if {![dict exists $::groups $group $role]} {
        return 0
    }
    set inst [dict get $::groups $group $role]
    set low [[[dict get $::groups $group tie] findITerm L] getNet]
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne $low} {
            return 0
        }
    }
    return 1
}
proc groups_by_distance {point} {
    set ranked {}
    dict for {group cells} $::groups {
        if {![dict exists $cells tie]} continue
        lappend ranked [list [distance [center [dict get $cells tie]] $point] $group]
    }
    return [lmap entry [lsort -integer -index 0 $ranked] {lindex $entry 1}]
}

# Last stage: the group nearest the middle of the register and the store
# inputs, with both NAND2 and the AO22 free
set middle [list [expr {([lindex $flop_point 0] + [lindex $load_point 0]) / 2}] \
    [expr {([lindex $flop_point 1] + [lindex $load_point 1]) / 2}]]
set last_group {}
foreach group [groups_by_distance $middle] {
    if {[free_cell $group nand2_0] && [free_cell $group nand2_1] && [free_cell $group mux2]} {
        set last_group $group
        break
    }
}
if {$last_group eq {}} {
    utl::error FLW 1004 "fingerprint fix: no group with two NAND2 and an AO22 free."
}

# First stages: NAND-type and NOR2 cells from the groups nearest the register
set nand_cells {}
set nor_cells {}
foreach group [groups_by_distance $flop_point] {
    if {$group eq $last_group} continue
    foreach role {nand2_0 nand2_1 aoi22} {
        if {[llength $nand_cells] < 6 && [free_cell $group $role]} {
            lappend nand_cells [dict get $groups $group $role]
        }
    }
    foreach role {nor2_0 nor2_1} {
        if {[llength $nor_cells] < 3 && [free_cell $group $role]} {
            lappend nor_cells [dict get $groups $group $role]
        }
    }
    if {[llength $nand_cells] == 6 && [llength $nor_cells] == 3} break
}
if {[llength $nand_cells] < 6 || [llength $nor_cells] < 3} {
    utl::error FLW 1005 "fingerprint fix: too few free NAND2 and NOR2 spares."
}

# Bits to gates. The bit nearest the last group goes there alone, and each
# first-stage NAND takes the two free bits nearest to it.
set last_point [center [dict get $groups $last_group tie]]
set free_bits [lsort -integer [lrange [dict keys $flops] 0 end]]
set free_bits [lsearch -all -inline -not $free_bits 0]
set solo_bit {}
foreach bit $free_bits {
    set d [distance [center [dict get $flops $bit]] $last_point]
    if {$solo_bit eq {} || $d < $solo_distance} {
        set solo_bit $bit
        set solo_distance $d
    }
}
set free_bits [lsearch -all -inline -not $free_bits $solo_bit]
set pairs {}
foreach cell $nand_cells {
    set ranked [lsort -integer -index 0 [lmap bit $free_bits {
        list [distance [center [dict get $flops $bit]] [center $cell]] $bit
    }]]
    set pair [list [lindex $ranked 0 1] [lindex $ranked 1 1]]
    lappend pairs $pair
    foreach bit $pair {
        set free_bits [lsearch -all -inline -not $free_bits $bit]
    }
}

# Connections
proc low_net {inst} {
    regexp {^(spare_\d+)_} [$inst getName] -> group
    return [[[dict get $::groups $group tie] findITerm L] getNet]
}
# Spares and their tie nets are dont_touch, which also bars reconnecting
# them: the flag is lifted for the edit and set again after it.
proc connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    set held {}
    foreach object [list $inst $old $net] {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend held $object
        }
    }
    if {$old ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
    foreach object $held {
        $object setDoNotTouch 1
    }
    lappend ::changes [list connect [$inst getName]/$pin [expr {$old eq "NULL" ? "-" : [$old getName]}] [$net getName]]
    dict set ::touched [$net getName] $net
    if {$old ne "NULL"} {
        dict set ::touched [$old getName] $old
    }
}
proc output_net {inst name} {
    set net [odb::dbNet_create $::block $name]
    connect $inst Y $net
    return $net
}
proc used {inst stage} {
    regexp {^(spare_\d+)_} [$inst getName] -> group
    set d [distance [center $inst] $::flop_point]
    lappend ::spares_used [list [$inst getName] [[$inst getMaster] getName] $group $stage [um $d]]
}

set touched [dict create]
set spares_used {}
set first_outputs {}
foreach cell $nand_cells pair $pairs index {0 1 2 3 4 5} {
    set pins [expr {[string match AOI22* [[$cell getMaster] getName]] ? {A1 A2} : {A B}}]
    foreach bit $pair pin $pins {
        connect $cell $pin [dict get $bit_nets $bit]
    }
    lappend first_outputs [output_net $cell fingerprint_zero_pair_$index]
    used $cell "bits [join $pair { and }]"
}
set second_outputs {}
foreach cell $nor_cells index {0 1 2} {
    connect $cell A [lindex $first_outputs [expr {2 * $index}]]
    connect $cell B [lindex $first_outputs [expr {2 * $index + 1}]]
    lappend second_outputs [output_net $cell fingerprint_zero_quad_$index]
    used $cell "pairs [expr {2 * $index}] and [expr {2 * $index + 1}]"
}
set nand_high [dict get $groups $last_group nand2_0]
set nand_low [dict get $groups $last_group nand2_1]
connect $nand_high A [lindex $second_outputs 0]
connect $nand_high B [lindex $second_outputs 1]
set upper [output_net $nand_high fingerprint_zero_upper]
used $nand_high "quads 0 and 1"
connect $nand_low A [lindex $second_outputs 2]
connect $nand_low B [dict get $bit_nets $solo_bit]
set lower [output_net $nand_low fingerprint_zero_lower]
used $nand_low "quad 2 and bit $solo_bit"

set select [dict get $groups $last_group mux2]
set fixed [odb::dbNet_create $block fingerprint_zero_bit0_n]
connect $select Y $fixed
connect $select A1 [dict get $bit_nets 0]
connect $select A2 $upper
connect $select B1 [dict get $bit_nets 0]
connect $select B2 $lower
used $select "bit 0 and the two NAND2"
foreach iterm $moved {
    connect [$iterm getInst] [[$iterm getMTerm] getName] $fixed
}

# Change list
set report [open $::env(REPORTS_DIR)/fingerprint_zero_changes.txt w]
puts $report "register centre [um [lindex $flop_point 0]] [um [lindex $flop_point 1]] um, store inputs centre [um [lindex $load_point 0]] [um [lindex $load_point 1]] um"
puts $report "spare cells used: [llength $spares_used]"
foreach entry $spares_used {
    lassign $entry name master group stage d
    puts $report [format "  %-20s %-22s %-9s %6s um from the register  %s" $name $master $group $d $stage]
}
puts $report "connections: [llength $changes]"
foreach entry $changes {
    lassign $entry kind pin old new
    puts $report [format "  %-26s %-28s -> %s" $pin $old $new]
}
puts $report "nets touched: [dict size $touched]"
foreach name [lsort -dictionary [dict keys $touched]] {
    puts $report "  $name"
}
close $report

# Wires
# Every net that gained or lost a pin is routed again from scratch by
# eco/route_touched.py, which holds every other wire as it is.
foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
set list [open $::env(RESULTS_DIR)/fingerprint_zero_nets.txt w]
puts $list [join [lsort -dictionary [dict keys $touched]] \n]
close $list
set list [open $::env(RESULTS_DIR)/fingerprint_zero_spares.txt w]
puts $list [join [lmap entry $spares_used {lindex $entry 0}] " "]
close $list
set list [open $::env(RESULTS_DIR)/fingerprint_zero_lefs.txt w]
puts $list [join [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] \n]
close $list
write_db $::env(RESULTS_DIR)/fingerprint_zero_edit.odb
write_def $::env(RESULTS_DIR)/fingerprint_zero_edit.def
