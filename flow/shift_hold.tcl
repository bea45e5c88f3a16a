define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(ODB)
set block [ord::get_db_block]

# SHIFT HOLD
# The flow's constraints time clk and ring_clk as unrelated, but in shift both come from one tester clock, and
# registers of the two trees that stand apart can miss hold on their crossings. They are repaired here under the
# shift mode's own constraints, and the new cells are kept out of later repairs.
set ::clock_tree_built 1
read_sdc flow/constraints/$::env(LEVEL)_shift.sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
# Where the level's settings name SCAN_IN_DELAY_CELL, each scan input gets one ahead of its chain's first flop
# (release 2.2's partition, whose first flop of a chain behind a new clock gate missed hold from its port), or
# SCAN_IN_DELAY_COUNT of them in a row (release 2.3's partition, where one left -0.017 ns at sign-off).
if {[info exists ::env(SCAN_IN_DELAY_CELL)] && $::env(SCAN_IN_DELAY_CELL) ne ""} {
  set count 1
  if {[info exists ::env(SCAN_IN_DELAY_COUNT)] && $::env(SCAN_IN_DELAY_COUNT) ne ""} {
    set count $::env(SCAN_IN_DELAY_COUNT)
  }
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} {
      continue
    }
    for {set k 0} {$k < $count} {incr k} {
      set name [expr {$k == 0 ? "scan_in_delay_$index" : "scan_in_delay_${index}_$k"}]
      set cell [insert_buffer -buffer_cell $::env(SCAN_IN_DELAY_CELL) -net [get_nets [[$bterm getNet] getName]] \
        -buffer_name $name -net_name $name]
      [sta::sta_to_db_inst $cell] setDoNotTouch 1
    }
    utl::info FLW 958 "[$bterm getName]: $count $::env(SCAN_IN_DELAY_CELL) ahead of its chain"
  }
  estimate_parasitics -placement
}
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    $inst setDoNotTouch 1
    incr added
  }
}
utl::info FLW 961 "shift mode: $added hold cells"
detailed_placement
write_db $::env(ODB)
