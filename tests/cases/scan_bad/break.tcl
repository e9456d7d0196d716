# Copy of a placed database with one scan fault, swap, cut or tie as SCAN_FAULT says

read_db $::env(GOOD_ODB)
set block [ord::get_db_block]

# The scan flop whose SI a net reaches, through buffers
proc next_flop {net} {
    while {$net ne "NULL"} {
        set buffered NULL
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                return $inst
            }
            if {[string match BUF* $master] && [$iterm isInputSignal]} {
                set buffered [[$inst findITerm Y] getNet]
            }
        }
        set net $buffered
    }
    error "no scan flop follows the net"
}

proc first_flop {chain} {
    return [next_flop [[[ord::get_db_block] findBTerm "scan_in\[$chain\]"] getNet]]
}

proc move {iterm net} {
    $iterm disconnect
    $iterm connect $net
}

switch $::env(SCAN_FAULT) {
    swap {
        # First flops of chains 3 and 4 trade scan inputs
        set first [[first_flop 3] findITerm SI]
        set second [[first_flop 4] findITerm SI]
        set first_net [$first getNet]
        move $first [$second getNet]
        move $second $first_net
        puts "swapped SI of [[$first getInst] getName] and [[$second getInst] getName]"
    }
    cut {
        # Second flop of chain 6 loses its scan input
        set flop [next_flop [[[first_flop 6] findITerm QN] getNet]]
        [$flop findITerm SI] disconnect
        puts "cut SI of [$flop getName]"
    }
    tie {
        # First flop of chain 5 has its scan enable tied low
        set ties [lsort [lmap inst [$block getInsts] {
            if {![string match TIELO* [[$inst getMaster] getName]]} continue
            $inst getName
        }]]
        set low [[[$block findInst [lindex $ties 0]] findITerm L] getNet]
        set flop [first_flop 5]
        move [$flop findITerm SE] $low
        puts "tied SE of [$flop getName] to [$low getName]"
    }
    default {
        error "SCAN_FAULT must be swap, cut or tie"
    }
}

write_db $::env(BAD_ODB)
