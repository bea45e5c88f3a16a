set constraint_mode bist

# Memory BIST runs with the scan enable low.
set_case_analysis 0 [get_ports scan_en]
# The test mode has no port. It is set at the output of the TAP's own test mode flop, which is not scanned.
set test_mode_driver [get_pins -of_objects [get_cells u_tap.test_mode*] -filter "direction == output"]
# Memory BIST runs outside test mode, with the reset synchronizers in use.
set_case_analysis 0 $test_mode_driver

source flow/constraints/swingle_fre_125.sdc
