set constraint_mode shift

# Shift: the scan enable is high, so every scan flop loads its chain.
set_case_analysis 1 [get_ports scan_en]
# Shift runs in test mode, with the reset synchronizers bypassed to the reset pins.
set_case_analysis 1 [get_ports test_mode]

source flow/constraints/fre_channel_125.sdc
