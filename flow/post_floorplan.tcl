# After the floorplan's timing repair

source [file dirname [info script]]/checks.tcl

slvt_share floorplan 1

# Scan enable free from here on
# The functional constraints hold scan_en at 0. Port buffering and repair skip
# such a net, which would leave 11,000 scan pins on one port, and the shift
# paths would have no hold check. From here on the flow lets scan_en switch,
# so the net gets its buffer tree and the shift paths their hold repair. Its
# paths only have to settle within one shift period, 10 ns. Sign-off still
# holds scan_en by case analysis in each mode.
unset_case_analysis [get_ports scan_en]
set_max_delay 10000 -ignore_clock_latency -from [get_ports scan_en]
set_min_delay 0 -ignore_clock_latency -from [get_ports scan_en]
