set constraint_mode capture

# Capture: the scan enable is low and the flops load their functional data at speed.
set_case_analysis 0 [get_ports scan_en]
# Capture runs in test mode, with the reset synchronizers bypassed to the reset pins.
set_case_analysis 1 [get_ports test_mode]

source flow/constraints/fre_channel_125.sdc
