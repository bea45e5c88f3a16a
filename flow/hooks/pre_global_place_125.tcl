# The 125 MHz grade's pre-placement hook at the top: the datapath's registers are seeded by the data flow and the
# SRAM read registers put at the banks' pins, locked for global placement alone (the grade's post-placement hook
# frees them). It runs after the power grid, which refuses placed cells in rows that cross a macro's halo.
set block [ord::get_db_block]
if {[$block findInst u_bank0.u_macro] ne "NULL"} {
  # Registers and clock gates whose names match the pattern and not the exception.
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

  # The lanes' storage, pointers and credit, the arbiter, the queue and the banks' BIST controller are seeded in
  # the top region west of and between the banks, so that the grant, the lanes' head multiplexers and the queue's
  # staging register lie within a millimetre. Each lane's input data register stays free, so the lane's long wire is the
  # register-to-register path from the partition's port register through it to the storage; its valid register
  # is seeded with the storage, since it sets the storage's clock gates, pointers and credit and the BIST
  # controller's idle test in the same cycle. The stream's stall and word counters and the status snapshot's clk
  # half, which the stream stage feeds in one cycle, are seeded there too. The SRAM read registers sit at the
  # banks' pins (below).
  # A region would hold the logic as well, but the router keeps cells of no group out of a region and puts the
  # repairs' buffers into their driver's group, which left every wire from the region to a partition
  # unbuffered outside it. So the registers are locked at seed places in rows, 2.2 flop widths apart, for
  # global placement alone; their logic follows them there, and the grade's
  # post-placement hook frees them for legalization and repair.
  set members [registers_matching {^u_datapath\.(g_fifo\[\d\]\.u_fifo\.|u_arbiter\.|u_queue\.)|^u_bist_ctrl\.|^u_top_regs\.(u_stalls|u_words|snap_hold)} \
    {\.u_fifo\.(in_data|u_in_gate)|\.u_queue\.capture[01]\[|\.u_check_bank[01]\.data\[}]
  set dbu [$block getDbUnitsPerMicron]
  set rows [$block getRows]
  set row_h [[[lindex $rows 0] getSite] getHeight]
  set row_y0 [lindex [[lindex $rows 0] getOrigin] 1]
  set site_w [[[lindex $rows 0] getSite] getWidth]
  # The lanes' registers fill the channel west of the banks first, where their wires arrive, and the rest the
  # band between the banks, by the names' order (lanes, arbiter, queue, then the BIST controller).
  set boxes {{6010.0 98.28 6270.0 905.0} {6280.0 352.8 7070.0 654.12}}
  set order {}
  foreach cell $members {
    set name [get_full_name $cell]
    set rank [expr {[regexp {^u_datapath\.g_fifo} $name] ? 0 : [regexp {^u_datapath} $name] ? 1 : 2}]
    lappend order [list $rank $name]
  }
  set names [lmap item [lsort -dictionary $order] {lindex $item 1}]
  set seeded 0
  set box_index 0
  lassign [lmap v [lindex $boxes 0] {expr {round($v * $dbu)}}] bx0 by0 bx1 by1
  set row [expr {($by0 - $row_y0 + $row_h - 1) / $row_h}]
  set x $bx0
  foreach name $names {
    set inst [$block findInst $name]
    set width [[$inst getMaster] getWidth]
    if {$x + $width > $bx1} {
      incr row
      set x $bx0
    }
    if {$row_y0 + ($row + 1) * $row_h > $by1} {
      incr box_index
      if {$box_index >= [llength $boxes]} {
        utl::error FLW 981 "the seed boxes hold only $seeded of [llength $names] datapath registers"
      }
      lassign [lmap v [lindex $boxes $box_index] {expr {round($v * $dbu)}}] bx0 by0 bx1 by1
      set row [expr {($by0 - $row_y0 + $row_h - 1) / $row_h}]
      set x $bx0
    }
    $inst setPlacementStatus PLACED
    $inst setOrient [expr {$row % 2 ? "MX" : "R0"}]
    $inst setLocation [expr {($x / $site_w) * $site_w}] [expr {$row_y0 + $row * $row_h}]
    $inst setPlacementStatus LOCKED
    set x [expr {$x + 11 * $width / 5}]
    incr seeded
  }
  utl::info FLW 977 "$seeded datapath registers seeded west of and between the banks"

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
        $reg setPlacementStatus PLACED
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

# STREAM STAGE
# The stream stage's next and shown entries sit over their data pins on the south edge, in the first rows: the next
# entry's even bits in row 1 and odd bits in row 2, the shown entry's in rows 3 and 4, so that neighbours at the
# pins' 10.5 um pitch do not overlap. The output multiplexers follow them. A region held them there first, but the
# tree builder's leaf buffers join no group and stood outside it, which broke the clock pins' slew limit.
if {[$block findBTerm m_axis_tdata\[0\]] ne "NULL"} {
  set dbu [$block getDbUnitsPerMicron]
  set rows [$block getRows]
  set row_h [[[lindex $rows 0] getSite] getHeight]
  set row_y0 [lindex [[lindex $rows 0] getOrigin] 1]
  set site_w [[[lindex $rows 0] getSite] getWidth]
  set staged 0
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![regexp {^u_datapath\.u_axis_out\.(m_axis_tdata|shown_data)\[(\d+)\]\$} $name -> entry bit] ||
        ![regexp {^sg13g2_s?dfr} [[$inst getMaster] getName]]} {
      continue
    }
    set box [[$block findBTerm "m_axis_tdata\[$bit\]"] getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set row [expr {($entry eq "m_axis_tdata" ? 1 : 3) + $bit % 2}]
    set width [[$inst getMaster] getWidth]
    $inst setPlacementStatus PLACED
    $inst setOrient [expr {$row % 2 ? "MX" : "R0"}]
    $inst setLocation [expr {(($pin_x - $width / 2) / $site_w) * $site_w}] [expr {$row_y0 + $row * $row_h}]
    $inst setPlacementStatus LOCKED
    incr staged
  }
  utl::info FLW 987 "$staged stream stage registers locked over their data pins"
}
