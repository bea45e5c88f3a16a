# A copy of the partition after global placement with three faults the CI checks must catch: list SRAM A
# turned by 90 degrees and moved off the manufacturing grid, and one cell's VDD pin left unconnected.
read_db $::env(ODB)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_256x48_c2_bm_bist"} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setOrient R90
    $inst setLocation [expr {$x + 1}] $y
    break
  }
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE"} {
    [$inst findITerm VDD] disconnect
    break
  }
}

write_db $::env(BROKEN)
