# FILL BREAKS OF THE TOP (125 MHz grade)
# The same rule as release 1.1's ECO fill (flow/eco_place.tcl): every cell draws its substrate tie as Activ along
# its edge, so each boundary between the top's channel rows merges into one tie polygon as long as the 7 mm strip,
# and the kit's extra rules take time with the square of such a polygon's vertices. One empty site between two
# fill cells, at the same x in every row where both neighbours are fill, cuts the tie Activ and its pSD every
# BREAK_PITCH. The two fill cells' NWell still abuts and the Metal1 rail runs on, so every rule still applies and
# no well or tie loses its connection. A break beside a logic cell would bring its wider pSD too close, and one a
# site from a row's end leaves a pSD piece under the minimum area, so a break needs two sites of fill on each side.
# Sourced after the fill, on the filled database; the caller writes it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set pitch [expr {round($::env(BREAK_PITCH) * $dbu)}]
set fill_master [[ord::get_db] findMaster sg13g2_fill_1]
array set ::occupant {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match CORE* [$master getType]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set fill [string match sg13g2_fill_* [$master getName]]
  for {set at $x} {$at < $x + [$master getWidth]} {incr at $site} {
    set ::occupant($y,$at) [list $fill $inst]
  }
}
set row_ys [lsort -integer -unique [lmap row [$block getRows] {lindex [$row getOrigin] 1}]]
proc fill_at {y x} {
  if {![info exists ::occupant($y,$x)]} {
    return 0
  }
  return [lindex $::occupant($y,$x) 0]
}
set core [$block getCoreArea]
set breaks 0
set columns 0
for {set target [expr {[$core xMin] + $pitch}]} {$target < [$core xMax] - $pitch / 2} {incr target $pitch} {
  set base [expr {[$core xMin] + (($target - [$core xMin]) / $site) * $site}]
  set best ""
  for {set step 0} {$step <= $pitch / 2} {incr step $site} {
    foreach x [list [expr {$base + $step}] [expr {$base - $step}]] {
      set rows {}
      foreach y $row_ys {
        if {[fill_at $y [expr {$x - 2 * $site}]] && [fill_at $y [expr {$x - $site}]] && [fill_at $y $x] &&
            [fill_at $y [expr {$x + $site}]] && [fill_at $y [expr {$x + 2 * $site}]]} {
          lappend rows $y
        }
      }
      if {$best eq "" || [llength $rows] > [llength [lindex $best 1]]} {
        set best [list $x $rows]
      }
    }
  }
  lassign $best x rows
  if {[llength $rows] == 0} {
    continue
  }
  incr columns
  foreach y $rows {
    set inst [lindex $::occupant($y,$x) 1]
    lassign [$inst getLocation] fx fy
    set orient [$inst getOrient]
    set width [[$inst getMaster] getWidth]
    odb::dbInst_destroy $inst
    if {$width > $site} {
      set keep [expr {$fx == $x ? $x + $site : $fx}]
      set piece [odb::dbInst_create $block $fill_master "FILLER_break_${columns}_$breaks"]
      $piece setOrient $orient
      $piece setLocation $keep $fy
      $piece setPlacementStatus PLACED
      set ::occupant($y,$keep) [list 1 $piece]
    }
    unset ::occupant($y,$x)
    incr breaks
  }
}
utl::info FLW 986 "fill breaks: $breaks empty sites in $columns columns, one every [expr {$pitch / $dbu}] um"
global_connect
