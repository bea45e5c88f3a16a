set constraint_mode func

# Functional mode: the scan enable is low.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: the reset synchronizers are in use, not bypassed.
set_case_analysis 0 [get_ports test_mode]

source flow/constraints/fre_channel_125.sdc
