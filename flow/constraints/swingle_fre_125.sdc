# The 125 MHz grade's copy of swingle_fre.sdc: clk is 8.000 ns with 0.240 ns setup uncertainty (3%) in func, capture and
# bist. Everything else is as in swingle_fre.sdc, whose port budgets are shares of the period.
source /opt/signoff/sdc.tcl

# The mode files set constraint_mode and their case analysis before they read this file. The flow reads it alone,
# with scan_en and the test mode free, so that shift paths get hold repair too.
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

# CLOCK TCK
set tck_period 66.666
create_clock -name tck -period $tck_period [get_ports tck]
set_clock_uncertainty -setup 2.0 [get_clocks tck]
set_clock_uncertainty -hold 0.05 [get_clocks tck]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# CROSSINGS BETWEEN CLK AND RING_CLK
# In shift both clocks come from the tester's shift clock and are timed as one, so the chains' crossings through
# the lockup latches keep their hold checks. In every other mode they are unrelated.
if {$shift} {
    # The flow balances the two trees to within 0.1 ns before routing, and routing moves them apart by up to about
    # 0.15 ns more, so hold across the two clocks keeps 0.25 ns for that skew.
    set_clock_uncertainty -hold 0.25 -from [get_clocks clk] -to [get_clocks ring_clk]
    set_clock_uncertainty -hold 0.25 -from [get_clocks ring_clk] -to [get_clocks clk]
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
    # Outside shift, scan_en keeps every SCD pin out of use. The chains enter the partitions on ring_clk flops, so
    # a scan input crosses to ring_clk there. Its port delay counts from the mean latency of the top's tree, which
    # the bound above does not allow for, so two periods bound this crossing.
    set_max_delay -ignore_clock_latency [expr {2 * $clk_period}] -from [get_ports scan_in[*]] -to [get_clocks ring_clk]
}
# In func, capture and bist the mode files hold scan_en low, so a scan input reaches no register: each feeds, through
# buffers, only the SCD pin of a partition chain's first flop, which a scan flop takes only with SCE high, and SCE
# comes from scan_en (flow/check_scan_inputs.py proves both levels' netlists so). The timer still times the SCD
# setup check with SCE low, and the wire from the west-edge pins to u_channel3 no longer fits half the period.
if {$constraint_mode in {func capture bist}} {
    set_false_path -from [get_ports scan_in[*]] -to [get_clocks clk]
}

# CROSSINGS BETWEEN CLK AND TCK
# BIST start and status pass four-phase handshakes between tck and clk in every mode, so one period of clk bounds
# each crossing.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks tck] -to [get_clocks clk]
# Hold between unrelated clocks has no meaning.
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
# The status word is held still while the acknowledge crosses to tck.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks tck]
# Hold between unrelated clocks has no meaning.
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]

# DRIVE AND LOAD
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk ring_clk tck}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]

# Port budgets count from the mean clock arrival at the registers.
set outside_clk [at_mean_arrival clk]
set outside_ring [at_mean_arrival ring_clk]
set outside_tck [at_mean_arrival tck]

# FAIL INPUTS
set fail_inputs [get_ports {fail*_valid fail*_data[*] fail*_row[*] fail*_row_start}]
set_input_delay {*}$outside_clk -max [expr {0.40 * $clk_period}] $fail_inputs
set_input_delay {*}$outside_clk -min 0.0 $fail_inputs
set_output_delay {*}$outside_clk -max [expr {0.40 * $clk_period}] [get_ports fail*_ready]
set_output_delay {*}$outside_clk -min 0.0 [get_ports fail*_ready]

# STREAM
set_input_delay {*}$outside_clk -max [expr {0.50 * $clk_period}] [get_ports m_axis_tready]
set_input_delay {*}$outside_clk -min 0.0 [get_ports m_axis_tready]
set_output_delay {*}$outside_clk -max [expr {0.50 * $clk_period}] [get_ports {m_axis_tvalid m_axis_tdata[*]}]
set_output_delay {*}$outside_clk -min 0.0 [get_ports {m_axis_tvalid m_axis_tdata[*]}]

# REGISTER RING
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$outside_ring -max [expr {0.45 * $ring_period}] $ring_inputs
set_input_delay {*}$outside_ring -min 0.0 $ring_inputs
set_output_delay {*}$outside_ring -max [expr {0.45 * $ring_period}] $ring_outputs
set_output_delay {*}$outside_ring -min 0.0 $ring_outputs

# TAP
set_input_delay {*}$outside_tck -max [expr {0.45 * $tck_period}] [get_ports {tms tdi}]
set_input_delay {*}$outside_tck -min 0.0 [get_ports {tms tdi}]
set_output_delay {*}$outside_tck -max [expr {0.45 * $tck_period}] [get_ports tdo]
set_output_delay {*}$outside_tck -min 0.0 [get_ports tdo]

# SCAN
set_input_delay {*}$outside_clk -max [expr {0.50 * $clk_period}] [get_ports scan_in[*]]
set_input_delay {*}$outside_clk -min 0.0 [get_ports scan_in[*]]
set_output_delay {*}$outside_clk -max [expr {0.50 * $clk_period}] [get_ports scan_out[*]]
set_output_delay {*}$outside_clk -min 0.0 [get_ports scan_out[*]]

# RESETS
# The three resets are asserted asynchronously and released through synchronizers, trst_n straight at the TAP
# while TMS is high. One period of clk bounds their spread along the strip.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports {rst_n ring_rst_n trst_n}]
# Asynchronous inputs have no hold relation to any clock.
set_false_path -hold -from [get_ports {rst_n ring_rst_n trst_n}]

# SCAN ENABLE
# The mode files hold it by case analysis. In the flow it is timed as a clk input, only so that shift paths get
# hold repair.
if {$constraint_mode eq "flow"} {
    # Wires of up to 6 mm cross the strip between the partitions and the top region. A slew limit well under the
    # cells' own makes the flow buffer them as repeated lines, which the slack alone did not (1.2 ns slews and
    # 7 ns of wire on one partition output).
    set_max_transition 0.5 [current_design]
    # After the clock tree, half the period counted from the mean latency leaves too little to spread scan_en
    # along the strip and into the partitions, and no sign-off mode times it, so the flow gives it the whole
    # period.
    set_input_delay {*}$outside_clk -max 0.0 [get_ports scan_en]
    set_input_delay {*}$outside_clk -min 0.0 [get_ports scan_en]
}
