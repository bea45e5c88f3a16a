set constraint_mode capture

# Capture: the scan enable is low and the flops load their functional data at speed.
set_case_analysis 0 [get_ports scan_en]
# The test mode has no port. It is set at the output of the TAP's own test mode flop, which is not scanned.
set test_mode_driver [get_pins -of_objects [get_cells u_tap.test_mode*] -filter "direction == output"]
# Capture runs under the SCAN_MODE instruction, with the reset synchronizers bypassed to the reset ports.
set_case_analysis 1 $test_mode_driver

source flow/constraints/swingle_fre_125.sdc
