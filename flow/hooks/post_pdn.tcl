# FEED POINTS
# The chip grid is fed at five taps a rail, spread evenly along the strip, on the TopMetal2 strap of each net
# nearest the middle of the strip. Sign-off reads them as its power sources.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set length [expr {[$core xMax] - [$core xMin]}]

set lines {"\[power\]"}
foreach net_name {VDD VSS} {
  set best ""
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal2"} {
        continue
      }
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {[$box getDX] < 0.9 * $length} {
        continue
      }
      if {$best eq "" || abs($y - $middle) < abs([lindex $best 0] - $middle)} {
        set best [list $y [$box xMin] [$box xMax]]
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 931 "no TopMetal2 strap of $net_name spans the strip"
  }
  lassign $best y x_min x_max
  set taps {}
  for {set i 0} {$i < 5} {incr i} {
    set x [expr {[$core xMin] + ($i + 0.5) * $length / 5}]
    lappend taps [format {["TopMetal2", %.3f, %.3f]} [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
  lappend lines "sources.$net_name = \[[join $taps {, }]\]"
}

set file [open $::env(POWER_SOURCES_FILE) w]
puts $file [join $lines "\n"]
close $file
utl::info FLW 932 "feed points written to $::env(POWER_SOURCES_FILE)"
