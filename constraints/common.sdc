# Constraints of both modes, read after the mode file has set its periods,
# test pin value and port budgets

# Unmatched names stop the read
# OpenSTA only warns when a pattern matches nothing, so a renamed register
# would silently drop its exception. The getters fail instead while this file
# is read, and are put back at the end. Each pattern of a list must match.
foreach getter {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$getter ::sdc_lenient_$getter
    proc ::$getter {args} [string map [list GETTER $getter] {
        set options [lrange $args 0 end-1]
        if {"-quiet" ni $args} {
            foreach pattern [lindex $args end] {
                if {![llength [::sdc_lenient_GETTER {*}$options $pattern]]} {
                    error "GETTER $pattern matches nothing"
                }
            }
        }
        return [::sdc_lenient_GETTER {*}$args]
    }]
}

# Core clock
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Ring clock
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 28 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test pins
# scan_en and test_mode are static in each mode: 0 in functional operation,
# 1 during scan shift. test_mode = 0 also keeps the reset pins away from
# everything but their synchronizers.
set_case_analysis $test_value [get_ports scan_en]
set_case_analysis $test_value [get_ports test_mode]

# Drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [get_ports *]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros come with a typical view only, so they get a wider derate.
foreach macro {fakeram_256x64 fakeregfile_128x64 fakeram7_64x256} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# Port budgets
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk]
set ring_arrival [at_mean_arrival ring_clk]

proc port_budget {arrival budget inputs outputs} {
    if {[llength $inputs]} {
        set_input_delay {*}$arrival -max $budget [get_ports $inputs]
        set_input_delay {*}$arrival -min 0 [get_ports $inputs]
    }
    if {[llength $outputs]} {
        set_output_delay {*}$arrival -max $budget [get_ports $outputs]
        set_output_delay {*}$arrival -min 0 [get_ports $outputs]
    }
}

# Host request
port_budget $core_arrival [dict get $budget hreq] {hreq_valid hreq_data[*]} {hreq_ready}

# Completion
port_budget $core_arrival [dict get $budget cpl] {cpl_ready} {cpl_valid cpl_data[*] cpl_last}

# READ request
port_budget $core_arrival [dict get $budget rreq] {rreq_credit} {rreq_valid rreq_data[*] rreq_active}

# Response
port_budget $core_arrival [dict get $budget rsp] {rsp_tvalid rsp_tdata[*] rsp_tlast rsp_tid[*] rsp_tuser} {rsp_tready}

# Configuration ring
port_budget $ring_arrival [dict get $budget ring] {ring_in_valid ring_in_data[*]} {ring_out_valid ring_out_data[*]}

# Scan
# Chains 0 to 14 hold clk registers and chain 15 the ring_clk registers.
set scan_inputs {scan_en test_mode}
set scan_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend scan_inputs "scan_in\[$chain\]"
    lappend scan_outputs "scan_out\[$chain\]"
}
port_budget $core_arrival [dict get $budget rest] $scan_inputs $scan_outputs
port_budget $ring_arrival [dict get $budget rest] {scan_in[15]} {scan_out[15]}

# Reset pins
# Both resets are asynchronous at the pin and are sampled by a two-flop
# synchronizer in their own domain. Their input delays only give the timer a
# start point. Each path to a first stage is bounded by one period of its
# domain, and its hold check is dropped because it means nothing there.
port_budget $core_arrival [dict get $budget rest] {rst_n} {}
port_budget $ring_arrival [dict get $budget ring] {ring_rst_n} {}
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay $ring_period -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# Ring to core crossing
# cfg_req and snap_req reach core_config through two-flop synchronizers, and
# cfg_data is held while cfg_req is high, so the core loads it at least one core
# period after it settles. One core period bounds each of these paths, and the
# hold checks go because the handshake decides when the data is taken.
set ring_to_core [concat \
    [get_pins u_core_config.sync_*.first_stage*/D] \
    [get_pins u_core_config.enable*/D] \
    [get_pins u_core_config.table_mask*/D] \
    [get_pins u_core_config.retry_limit*/D]]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to $ring_to_core
set_false_path -hold -from [get_clocks ring_clk] -to $ring_to_core

# Core to ring crossing
# cfg_ack, cfg_needed, core_quiet and snap_ack return through synchronizers in ring_node,
# and snap_data is held while snap_ack is high, where the ring node copies and
# compares it. One ring period bounds them.
set core_to_ring [concat \
    [get_pins u_ring_node.sync_*.first_stage*/D] \
    [get_pins u_ring_node.counter_copy*/D] \
    [get_pins u_ring_node.counter_changed*/D]]
set_max_delay $ring_period -ignore_clock_latency -from [get_clocks clk] -to $core_to_ring
set_false_path -hold -from [get_clocks clk] -to $core_to_ring

# Lenient getters back
foreach getter {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$getter {}
    rename ::sdc_lenient_$getter ::$getter
}
