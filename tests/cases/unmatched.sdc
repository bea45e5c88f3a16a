source flow/constraints/fre_channel.sdc

# Faults the CI checks must catch: a port and a register that do not exist, and an output without a delay.
set_input_delay 1.0 -clock clk [get_ports no_such_port]
set_false_path -to [get_cells no_such_register*]
unset_output_delay -clock clk [get_ports rect_valid]
