set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# SETTINGS
foreach name {SPARE_PITCH_X SPARE_PITCH_Y} {
  if {![info exists ::env($name)]} {
    utl::error FLW 960 "spare cells: $name is not set"
  }
}
set pitch_x [expr {round($::env(SPARE_PITCH_X) * $dbu)}]
set pitch_y [expr {round($::env(SPARE_PITCH_Y) * $dbu)}]
set margin_um [expr {[info exists ::env(SPARE_MARGIN)] ? $::env(SPARE_MARGIN) : 20.0}]
set margin [expr {round($margin_um * $dbu)}]
# The kit's Liberty limits every output, tie cells included, to a fanout of 8.
set tie_fanout [expr {[info exists ::env(SPARE_TIE_FANOUT)] ? $::env(SPARE_TIE_FANOUT) : 8}]
if {$pitch_x <= 0 || $pitch_y <= 0 || $tie_fanout < 1} {
  utl::error FLW 961 "spare cells: pitch and tie fanout must be positive"
}

# CLUSTER CONTENT
# NAND and NOR gates rebuild any function, the inverter and buffer mend drive and polarity, and the mux and AOI
# save a level where a fix is on a timing path. The scan flop is the one spare register. The NAND and AOI
# inputs go high and the rest low, which spreads the loads over both tie polarities. The flop's clock and
# scan enable are tied low and its reset is held inactive.
set contents {
  nand sg13g2_nand2_2   {A hi B hi}
  nand sg13g2_nand2_2   {A hi B hi}
  nor  sg13g2_nor2_2    {A lo B lo}
  nor  sg13g2_nor2_2    {A lo B lo}
  inv  sg13g2_inv_4     {A lo}
  buf  sg13g2_buf_4     {A lo}
  mux  sg13g2_mux2_2    {A0 lo A1 lo S lo}
  aoi  sg13g2_a21oi_2   {A1 hi A2 hi B1 hi}
  flop sg13g2_sdfrbpq_1 {CLK lo D lo SCD lo SCE lo RESET_B hi}
}
set tie_master [dict create lo sg13g2_tielo hi sg13g2_tiehi]
set tie_pin [dict create lo L_LO hi L_HI]

set loads [dict create lo 0 hi 0]
set cluster_width 0
foreach {kind master_name pins} $contents {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 962 "spare cells: no master $master_name"
  }
  set cluster_width [expr {$cluster_width + [$master getWidth]}]
  foreach {pin level} $pins {
    if {[$master findMTerm $pin] eq "NULL"} {
      utl::error FLW 963 "spare cells: $master_name has no pin $pin"
    }
    dict incr loads $level
  }
}
set ties [dict create]
foreach level {lo hi} {
  set count [expr {([dict get $loads $level] + $tie_fanout - 1) / $tie_fanout}]
  dict set ties $level $count
  set width [[$db findMaster [dict get $tie_master $level]] getWidth]
  set cluster_width [expr {$cluster_width + $count * $width}]
}
set cluster_size [expr {[llength $contents] / 3 + [dict get $ties lo] + [dict get $ties hi]}]

# KEEP-OUTS
# Placement blockages, soft ones too, cover the macro halos and the top's channels. Region fences are left to
# their own cells. Hardened blocks and macros are kept out by their outline and the margin.
set keep_outs {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keep_outs [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
}

# DESIGN CELLS
set design_cells 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    utl::error FLW 964 "spare cells: [$inst getName] is already in the design"
  }
  set master [$inst getMaster]
  if {[$master getType] eq "CORE" && ![regexp {fill|decap|tap} [$master getName]]} {
    incr design_cells
  }
}

# GRID
# A cluster sits in one row, from its grid point to the right. A point whose cluster would leave the row,
# touch a keep-out or cross the margin is skipped, and detailed placement legalizes the clusters that are kept.
set core [$block getCoreArea]
set x_first [expr {[$core xMin] + $margin}]
set y_first [expr {[$core yMin] + $margin}]
set x_last [expr {[$core xMax] - $margin - $cluster_width}]
set y_last [expr {[$core yMax] - $margin}]
set clusters 0
set skipped 0
for {set row_index 0} {$y_first + $row_index * $pitch_y <= $y_last} {incr row_index} {
  set y [expr {$y_first + $row_index * $pitch_y}]
  for {set column 0} {$x_first + $column * $pitch_x <= $x_last} {incr column} {
    set x [expr {$x_first + $column * $pitch_x}]

    set home NULL
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {$y >= [$box yMin] && $y < [$box yMax] && $x >= [$box xMin] && $x + $cluster_width <= [$box xMax]} {
        set home $row
        break
      }
    }
    set blocked [expr {$home eq "NULL"}]
    if {!$blocked} {
      set box [$home getBBox]
      set top [$box yMax]
      set bottom [$box yMin]
      foreach area $keep_outs {
        lassign $area llx lly urx ury
        if {$x < $urx && $x + $cluster_width > $llx && $bottom < $ury && $top > $lly} {
          set blocked 1
          break
        }
      }
    }
    if {$blocked} {
      incr skipped
      continue
    }

    set site_width [[$home getSite] getWidth]
    set origin_x [$box xMin]
    set place_x [expr {$origin_x + (($x - $origin_x) / $site_width) * $site_width}]
    set place_y [$box yMin]
    set orient [$home getOrient]
    set prefix "spare_c${column}_${row_index}"

    # tie cells and their nets
    set tie_nets [dict create lo {} hi {}]
    set cells {}
    foreach level {lo hi} {
      for {set n 0} {$n < [dict get $ties $level]} {incr n} {
        set master [$db findMaster [dict get $tie_master $level]]
        set tie [odb::dbInst_create $block $master "${prefix}_tie${level}$n"]
        set net [odb::dbNet_create $block "${prefix}_${level}$n"]
        [$tie findITerm [dict get $tie_pin $level]] connect $net
        $tie setDoNotTouch 1
        dict lappend tie_nets $level $net
        lappend cells $tie
      }
    }

    # gates and the flop
    set used [dict create lo 0 hi 0]
    set kind_count [dict create]
    foreach {kind master_name pins} $contents {
      set n [expr {[dict exists $kind_count $kind] ? [dict get $kind_count $kind] : 0}]
      dict set kind_count $kind [expr {$n + 1}]
      set inst [odb::dbInst_create $block [$db findMaster $master_name] "${prefix}_${kind}$n"]
      foreach {pin level} $pins {
        set net [lindex [dict get $tie_nets $level] [expr {[dict get $used $level] / $tie_fanout}]]
        [$inst findITerm $pin] connect $net
        dict incr used $level
      }
      # A dont_touch flop stops the clock tree builder (ODB-0370), so the flop stays free.
      if {$kind ne "flop"} {
        $inst setDoNotTouch 1
      }
      lappend cells $inst
    }

    foreach inst $cells {
      $inst setOrient $orient
      $inst setLocation $place_x $place_y
      $inst setPlacementStatus PLACED
      set place_x [expr {$place_x + [[$inst getMaster] getWidth]}]
    }
    incr clusters
  }
}

if {$clusters == 0} {
  utl::error FLW 965 "spare cells: no grid point is free at a pitch of $::env(SPARE_PITCH_X) x $::env(SPARE_PITCH_Y) um"
}
global_connect

set spare_cells [expr {$clusters * $cluster_size}]
utl::info FLW 966 [format "spare cells: %d clusters of %d cells, %d cells, %.2f%% of %d design cells (%d grid points skipped)" \
  $clusters $cluster_size $spare_cells [expr {100.0 * $spare_cells / max(1, $design_cells)}] $design_cells $skipped]
