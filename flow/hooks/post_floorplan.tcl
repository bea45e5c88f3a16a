source $::env(FLOW_SCRIPTS)/scan_swap.tcl
