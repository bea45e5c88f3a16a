# The 125 MHz grade's pre-tree hook: the SRAMs leave the clock nets as in release 1.1, and at the top the clocks
# get their trunks (clock_trunk.tcl).
source $::env(FLOW_SCRIPTS)/hooks/pre_cts.tcl
if {[info exists ::env(TRUNK_CLOCKS)]} {
  source $::env(FLOW_SCRIPTS)/hooks/clock_trunk.tcl
}
