set constraint_mode bist

# Memory BIST runs with the scan enable low.
set_case_analysis 0 [get_ports scan_en]
# Memory BIST runs outside test mode, with the reset synchronizers in use.
set_case_analysis 0 [get_ports test_mode]

source flow/constraints/fre_channel_125.sdc
