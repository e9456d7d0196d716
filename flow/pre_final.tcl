# Before the final report

# The platform gives M8 and M9 no resistance, and the drop analysis of the
# final report stops on them (PSM-0021). They get the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# The stock report reads the extracted SPEF once, which annotates the first
# corner only, and fast-corner hold then came out a few ps off. Every corner
# reads it here. There is one set of extraction rules.
rename ::read_spef ::read_spef_once
proc ::read_spef {args} {
    if {"-corner" in $args} {
        return [::read_spef_once {*}$args]
    }
    foreach corner $::env(CORNERS) {
        ::read_spef_once -corner $corner {*}$args
    }
}
