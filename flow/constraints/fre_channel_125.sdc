# The 125 MHz grade's copy of fre_channel.sdc: clk is 8.000 ns with 0.240 ns setup uncertainty (3%) in func, capture and
# bist. Everything else is as in fre_channel.sdc, whose port budgets are shares of the period.
source /opt/signoff/sdc.tcl

# The mode files set constraint_mode and their case analysis before they read this file. The flow reads it alone,
# with scan_en and test_mode free, so that shift paths get hold repair too.
if {![info exists constraint_mode]} {
    set constraint_mode flow
}
set shift [expr {$constraint_mode eq "shift"}]

# CLOCK CLK
if {$shift} {
    set clk_period 40.0
    set clk_setup_uncertainty 1.2
} else {
    set clk_period 8.0
    set clk_setup_uncertainty 0.24
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup $clk_setup_uncertainty [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# CLOCK RING_CLK
if {$shift} {
    set ring_period 40.0
    set ring_setup_uncertainty 1.2
} else {
    set ring_period 33.333
    set ring_setup_uncertainty 1.0
}
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup $ring_setup_uncertainty [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ring_clk]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# CROSSINGS BETWEEN CLK AND RING_CLK
# In shift both clocks come from the tester's shift clock and are timed as one, so the chains' crossings through
# the lockup latches keep their hold checks. In every other mode they are unrelated.
if {$shift} {
    # The top balances the partition's clk and ring_clk pins to within 0.1 ns at the slow corner before routing.
    # Routed, the two trees stood up to 0.2 ns apart either way, the ring_clk side early at the slow corner and
    # late at the fast one, since its longer wires scale less. Hold across the two clocks keeps 0.4 ns for that.
    set_clock_uncertainty -hold 0.4 -from [get_clocks clk] -to [get_clocks ring_clk]
    set_clock_uncertainty -hold 0.4 -from [get_clocks ring_clk] -to [get_clocks clk]
}
if {!$shift} {
    # Every crossing lands on a synchronizer or on a value that a four-phase handshake holds still for several
    # cycles, so one period of the faster clock bounds it.
    set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks ring_clk]
    # Hold between unrelated clocks has no meaning.
    set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
    # Every crossing lands on a synchronizer or on a value that a four-phase handshake holds still.
    set_max_delay -ignore_clock_latency $clk_period -from [get_clocks ring_clk] -to [get_clocks clk]
    # Hold between unrelated clocks has no meaning.
    set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
}

# DRIVE AND LOAD
# The top drives every pin from a buffer and loads every output with a buffer and a short wire.
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk ring_clk}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]

# Port budgets count from the mean clock arrival at the registers.
set outside_clk [at_mean_arrival clk]
set outside_ring [at_mean_arrival ring_clk]

# FAIL INPUT
# The top adds only its north band buffers to the 40% that the specification gives outside the block, so the
# partition takes these pins at 50% and keeps the other half for its input registers.
set fail_inputs [get_ports {fail_valid fail_data[*] fail_row[*] fail_row_start}]
set_input_delay {*}$outside_clk -max [expr {0.50 * $clk_period}] $fail_inputs
set_input_delay {*}$outside_clk -min 0.0 $fail_inputs
set_output_delay {*}$outside_clk -max [expr {0.50 * $clk_period}] [get_ports fail_ready]
set_output_delay {*}$outside_clk -min 0.0 [get_ports fail_ready]

# RECTANGLE PORT AND BIST
# Each path from a partition register to a top register crosses up to 5.5 mm of the south channel, from
# u_channel0 to the top region. The partition keeps 25% of the period at each such pin (2.0 ns at the grade's 8.000 ns, for a
# clock-to-output or a setup and one buffer), and the top gets 75% (6.0 ns) for the wire, its repeaters and its
# own register.
set south_inputs [get_ports {rect_ready bist_req}]
set south_outputs [get_ports {rect_valid rect_data[*] bist_ack bist_result}]
set_input_delay {*}$outside_clk -max [expr {0.75 * $clk_period}] $south_inputs
set_input_delay {*}$outside_clk -min 0.0 $south_inputs
set_output_delay {*}$outside_clk -max [expr {0.75 * $clk_period}] $south_outputs
set_output_delay {*}$outside_clk -min 0.0 $south_outputs

# REGISTER RING
# The ring hops from partition to partition and from u_channel3 to the top node, with the same split as above.
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$outside_ring -max [expr {0.75 * $ring_period}] $ring_inputs
set_input_delay {*}$outside_ring -min 0.0 $ring_inputs
set_output_delay {*}$outside_ring -max [expr {0.75 * $ring_period}] $ring_outputs
set_output_delay {*}$outside_ring -min 0.0 $ring_outputs

# SCAN
set_input_delay {*}$outside_clk -max [expr {0.50 * $clk_period}] [get_ports scan_in[*]]
set_input_delay {*}$outside_clk -min 0.0 [get_ports scan_in[*]]
set_output_delay {*}$outside_clk -max [expr {0.50 * $clk_period}] [get_ports scan_out[*]]
set_output_delay {*}$outside_clk -min 0.0 [get_ports scan_out[*]]

# RESETS
# rst_n and ring_rst_n are asserted asynchronously and released through synchronizers, or straight to the
# registers in test mode. One period of clk bounds their spread from the top's ports, and the partition takes
# half of it, since the top needs the other half to bring them along the strip to its pins.
set_max_delay -ignore_clock_latency [expr {0.5 * $clk_period}] -from [get_ports {rst_n ring_rst_n}]
# Asynchronous inputs have no hold relation to any clock.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# TEST CONTROLS
# The mode files hold both by case analysis. In the flow the scan enable is timed as a clk input, and test_mode,
# which comes from the TAP on tck, is bounded like a reset.
if {$constraint_mode eq "flow"} {
    set_input_delay {*}$outside_clk -max [expr {0.50 * $clk_period}] [get_ports scan_en]
    set_input_delay {*}$outside_clk -min 0.0 [get_ports scan_en]
    # test_mode is static while the TAP holds an instruction, and it reaches only reset bypass muxes.
    set_max_delay -ignore_clock_latency $clk_period -from [get_ports test_mode]
    # test_mode has no hold relation to clk.
    set_false_path -hold -from [get_ports test_mode]
    # Each chain starts on ring_clk flops, which shift on the same tester clock as clk. The flow times the two
    # clocks as unrelated, so the scan inputs take a ring_clk hold delay as well, for hold repair at the chains'
    # first flops.
    set_input_delay {*}$outside_ring -min 0.0 -add_delay [get_ports scan_in[*]]
}
