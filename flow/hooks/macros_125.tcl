# The 125 MHz grade's macro placement: release 1.1's floorplan, and at the top the datapath placed by its data
# flow: registers seeded between the banks and at their pins, and the stream stage in a region over its pins.
source $::env(FLOORPLAN_DIR)/macros.tcl

if {[$block findInst u_bank0.u_macro] ne "NULL"} {
  # Registers whose names match the pattern and not the exception.
  proc registers_matching {pattern {except {}}} {
    set cells {}
    foreach cell [all_registers -cells] {
      set name [get_full_name $cell]
      if {[regexp $pattern $name] && ($except eq {} || ![regexp $except $name])} {
        lappend cells $cell
      }
    }
    foreach cell [get_cells -quiet -filter "ref_name =~ sg13g2_*lgcp*"] {
      set name [get_full_name $cell]
      if {[regexp $pattern $name] && ($except eq {} || ![regexp $except $name])} {
        lappend cells $cell
      }
    }
    return $cells
  }

  # A region's group holds its registers and the logic that feeds them alone: a cell joins once every load of
  # its outputs is in the group, until none is left to join. The router keeps cells of no group out of a region.
  proc with_exclusive_fanin {block cells} {
    set member {}
    foreach cell $cells {
      dict set member [[sta::sta_to_db_inst $cell] getName] 1
    }
    set candidates {}
    foreach inst [$block getInsts] {
      if {[$inst isCore] && ![dict exists $member [$inst getName]] && [$inst getGroup] eq "NULL"} {
        lappend candidates $inst
      }
    }
    set added {}
    while 1 {
      set next {}
      foreach inst $candidates {
        set loads 0
        set outside 0
        foreach iterm [$inst getITerms] {
          if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
          }
          foreach load [[$iterm getNet] getITerms] {
            if {$load ne $iterm} {
              incr loads
              if {![dict exists $member [[$load getInst] getName]]} {
                incr outside
              }
            }
          }
          incr outside [llength [[$iterm getNet] getBTerms]]
        }
        if {$loads && !$outside} {
          dict set member [$inst getName] 1
          lappend added $inst
        } else {
          lappend next $inst
        }
      }
      if {[llength $next] == [llength $candidates]} {
        break
      }
      set candidates $next
    }
    return $added
  }

  # The lanes' storage, pointers and credit, the arbiter, the queue and the banks' BIST controller are seeded in
  # the band between the banks, so that the grant, the lanes' head multiplexers and the queue's staging register
  # lie within it. Each lane's input data register stays free, so the lane's long wire is the
  # register-to-register path from the partition's port register through it to the storage; its valid register
  # is seeded with the storage, since it sets the storage's clock gates, pointers and credit and the BIST
  # controller's idle test in the same cycle. The SRAM read registers sit at the banks' pins (below).
  # A region would hold the logic as well, but the router keeps cells of no group out of a region and puts the
  # repairs' buffers into their driver's group, which left every wire from the region to a partition
  # unbuffered outside it. So the registers are locked at seed places in rows of the band, in name order, at
  # 1.8 flop widths apart, for global placement alone; their logic follows them there, and the grade's
  # post-placement hook frees them for legalization and repair.
  set members [registers_matching {^u_datapath\.(g_fifo\[\d\]\.u_fifo\.|u_arbiter\.|u_queue\.)|^u_bist_ctrl\.} \
    {\.u_fifo\.(in_data|u_in_gate)|\.u_queue\.capture[01]\[|\.u_check_bank[01]\.data\[}]
  set dbu [$block getDbUnitsPerMicron]
  set rows [$block getRows]
  set row_h [[[lindex $rows 0] getSite] getHeight]
  set row_y0 [lindex [[lindex $rows 0] getOrigin] 1]
  set site_w [[[lindex $rows 0] getSite] getWidth]
  set band {6010.0 352.8 7070.0 654.12}
  lassign [lmap v $band {expr {round($v * $dbu)}}] bx0 by0 bx1 by1
  set first_row [expr {($by0 - $row_y0 + $row_h - 1) / $row_h}]
  set last_row [expr {($by1 - $row_y0) / $row_h - 1}]
  set names [lsort -dictionary [lmap cell $members {get_full_name $cell}]]
  set row $first_row
  set x $bx0
  set seeded 0
  foreach name $names {
    set inst [$block findInst $name]
    set width [[$inst getMaster] getWidth]
    if {$x + $width > $bx1} {
      incr row
      set x $bx0
    }
    if {$row > $last_row} {
      utl::error FLW 981 "the band between the banks holds only $seeded of [llength $names] seeded registers"
    }
    $inst setOrient [expr {$row % 2 ? "MX" : "R0"}]
    $inst setLocation [expr {($x / $site_w) * $site_w}] [expr {$row_y0 + $row * $row_h}]
    $inst setPlacementStatus LOCKED
    set x [expr {$x + 9 * $width / 5}]
    incr seeded
  }
  utl::info FLW 977 "$seeded datapath registers seeded in rows $first_row to $row of the band between the banks"

  # The stream's output stage sits over the stream pins, at the south-east corner below the lower bank's halo.
  set members [registers_matching {^u_datapath\.u_axis_out\.}]
  fence $block stream_region {6360.0 5.04 7081.44 94.5} $members
  set group [$block findGroup stream_region]
  foreach inst [with_exclusive_fanin $block $members] {
    $group addInst $inst
  }
  utl::info FLW 977 "stream_region: [llength [$group getInsts]] cells"
}

# SRAM READ REGISTERS
# Each bank's read data goes straight into its capture register and the BIST check's data register, which are
# put at the data pin in the rows next to the bank's halo: even bits in the first row, odd bits in the next, so
# that neighbours do not overlap. They stay locked through global placement (the grade's post-placement hook
# frees them), since the region spreads its cells before they find the pins.
if {[$block findInst u_bank0.u_macro] ne "NULL"} {
  set dbu [$block getDbUnitsPerMicron]
  set rows [$block getRows]
  set row_h [[[lindex $rows 0] getSite] getHeight]
  set row_y0 [lindex [[lindex $rows 0] getOrigin] 1]
  set site_w [[[lindex $rows 0] getSite] getWidth]
  set halo [expr {round(20.0 * $dbu)}]
  set ::grade_locked {}
  foreach bank {u_bank0.u_macro u_bank1.u_macro} {
    set inst [$block findInst $bank]
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      if {![regexp {^A_DOUT\[(\d+)\]$} [[$iterm getMTerm] getName] -> bit] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set pin [$iterm getBBox]
      set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
      set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
      set below [expr {abs($pin_y - [$box yMin]) < abs($pin_y - [$box yMax])}]
      if {$below} {
        set first [expr {([$box yMin] - $halo - $row_y0) / $row_h - 1}]
        set step -1
      } else {
        set first [expr {([$box yMax] + $halo - $row_y0 + $row_h - 1) / $row_h}]
        set step 1
      }
      set slot 0
      foreach load [[$iterm getNet] getITerms] {
        set reg [$load getInst]
        if {$reg eq $inst || ![$load isInputSignal] || ![regexp {sg13g2_s?dfr} [[$reg getMaster] getName]]} {
          continue
        }
        set row [expr {$first + $step * (2 * $slot + $bit % 2)}]
        set width [[$reg getMaster] getWidth]
        set x [expr {(($pin_x - $width / 2) / $site_w) * $site_w}]
        $reg setOrient [expr {$row % 2 ? "MX" : "R0"}]
        $reg setLocation $x [expr {$row_y0 + $row * $row_h}]
        $reg setPlacementStatus LOCKED
        lappend ::grade_locked [$reg getName]
        incr slot
      }
    }
  }
  utl::info FLW 978 "[llength $::grade_locked] SRAM read registers locked at their banks' data pins"
}
