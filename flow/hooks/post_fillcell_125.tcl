# The 125 MHz grade's post-fill hook: at the top, breaks in the fill every BREAK_PITCH (flow/fill_breaks.tcl),
# and the filled database written again.
if {[info exists ::env(BREAK_PITCH)]} {
  source $::env(FLOW_SCRIPTS)/fill_breaks.tcl
  orfs_write_db $::env(RESULTS_DIR)/5_3_fillcell.odb
}
