# Scan flop swap, by odb
# OpenROAD's scan_replace crashes on ASAP7, so each DFFHQNxN is replaced here
# by the SDFHxN of the same strength and name (DFFLQNxN by SDFLxN). Both have
# only QN, so the functional connections carry over. The pin counts differ,
# which rules out swapMaster. SE goes to scan_en at once, and SI stays open
# until the chains are stitched after global placement.

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "scan swap: no scan_en net"
}

set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> edge strength flavour]} {
        if {[$master isSequential] && ![$master isBlock] && ![regexp {^(SDF|ICG)} [$master getName]]} {
            lappend kept "[$inst getName] ([$master getName])"
        }
        continue
    }
    set twin [$db findMaster SDF${edge}x${strength}_ASAP7_75t_$flavour]
    if {$twin eq "NULL"} {
        error "scan swap: no scan twin for [$master getName]"
    }
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend pins [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $pins {
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SE] connect $scan_enable
    incr swapped
}

# Every flop must be a scan flop, or the chains would have holes.
if {[llength $kept]} {
    error "scan swap: [llength $kept] registers have no scan twin: [lrange $kept 0 9]"
}

utl::info FLW 901 "Scan swap: $swapped flops replaced by their scan twins."
