# The 125 MHz grade's post-placement hook: the cells that the floorplan locked for global placement (the SRAM
# read registers at the top) are freed for legalization and repair, the chains are stitched as in release 1.1,
# and the spare cells are placed.
set unlocked 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isCore] && [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
    incr unlocked
  }
}
utl::info FLW 980 "$unlocked cells locked for global placement freed"
source $::env(FLOW_SCRIPTS)/hooks/post_global_place.tcl
if {[info exists ::env(SPARE_PITCH_X)]} {
  source $::env(FLOW_SCRIPTS)/spare_cells.tcl
}
