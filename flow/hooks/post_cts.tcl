# The flow drops SDC_FILE before this stage, so the constraints come in under the flow's own name.
set ::clock_tree_built 1
read_sdc $::env(FRE_SDC_FILE)
# Sign-off extracts the slow corner with 12% more capacitance than the flow's estimate, so the repairs from here
# on keep every net 15% under the largest cells' limit of 0.3 pF.
set_max_capacitance 0.255 [current_design]
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Buffers alone, since delay cells scale between corners unlike the tree's own buffers.
proc delay_cell {gap} {
  if {$gap > 0.3} {
    return sg13g2_buf_1
  }
  return sg13g2_buf_2
}

# SHIFT CLOCK BALANCE
# In shift mode clk and ring_clk come from one tester clock, and their crossings keep hold checks that the flow
# does not see, because its constraints time the two clocks as unrelated. Buffers at the root of the earlier
# tree bring the two mean latencies within SHIFT_CLOCK_GAP at the slow corner.
proc port_net {block clock} {
  return [[$block findBTerm [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]] getNet]
}
set shift_clocks [lmap clock $::env(SHIFT_CLOCKS) {expr {[llength [get_clocks -quiet $clock]] ? $clock : [continue]}}]
for {set step 0} {[llength $shift_clocks] == 2 && $step < 40} {incr step} {
  set latencies [lmap clock $shift_clocks {mean_clock_arrival $clock slow}]
  set gap [expr {abs([lindex $latencies 0] - [lindex $latencies 1])}]
  if {$gap < $::env(SHIFT_CLOCK_GAP)} {
    break
  }
  set early [lindex $shift_clocks [expr {[lindex $latencies 0] < [lindex $latencies 1] ? 0 : 1}]]
  set net [port_net $block $early]
  set box [[lindex [$net getBTerms] 0] getBBox]
  set location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu + 10.0}]]
  set cell [delay_cell $gap]
  set delay [insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] -location $location \
    -buffer_name ${early}_balance -net_name ${early}_balance]
  [sta::sta_to_db_inst $delay] setDoNotTouch 1
  estimate_parasitics -placement
}
foreach clock $shift_clocks {
  utl::info FLW 945 [format "%s: mean latency %.3f ns at the slow corner" $clock [mean_clock_arrival $clock slow]]
}

# PARTITION CLOCK BALANCE
# A partition's registers see a clock at its pin's arrival plus the partition's own insertion delay, which its
# timing views state for each clock. Buffers ahead of a partition's clk pin bring its registers to the top's
# own mean, and ahead of its ring_clk pin to its clk registers, because in shift the two clocks are one and the
# partition closed its crossings with the two trees balanced. The figures are for the slow corner.
proc slow_arrival {pin_name clock} {
  with_output_to_variable text [list report_arrival -scene slow -digits 6 [get_pins $pin_name]]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    utl::error FLW 951 "no $clock arrival at $pin_name"
  }
  return [expr {($early + $late) / 2}]
}

proc delay_pin {block inst_name pin_name cell} {
  set dbu [$block getDbUnitsPerMicron]
  set box [[[$block findInst $inst_name] findITerm $pin_name] getBBox]
  set location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu - 10.0}]]
  set delay [insert_buffer -buffer_cell $cell -load_pins [get_pins $inst_name/$pin_name] -location $location \
    -buffer_name ${inst_name}_${pin_name}_balance -net_name ${inst_name}_${pin_name}_balance]
  [sta::sta_to_db_inst $delay] setDoNotTouch 1
  estimate_parasitics -placement
}


if {[info exists ::env(PARTITION_CELLS)]} {
  set latency {}
  set source [open $::env(PARTITION_VIEWS)/fre_channel_slow.latency]
  foreach {clock value} [read $source] {
    dict set latency $clock $value
  }
  close $source
  set partitions [lsort [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] in $::env(PARTITION_CELLS) ? [$inst getName] : [continue]}
  }]]
  set gap_limit $::env(SHIFT_CLOCK_GAP)
  set top_mean [mean_clock_arrival clk slow]
  foreach inst_name $partitions {
    for {set step 0} {$step < 40} {incr step} {
      set gap [expr {$top_mean - [slow_arrival $inst_name/clk clk] - [dict get $latency clk]}]
      if {$gap < $gap_limit} {
        break
      }
      delay_pin $block $inst_name clk [delay_cell $gap]
    }
    set clk_at [expr {[slow_arrival $inst_name/clk clk] + [dict get $latency clk]}]
    for {set step 0} {$step < 40} {incr step} {
      set gap [expr {$clk_at - [slow_arrival $inst_name/ring_clk ring_clk] - [dict get $latency ring_clk]}]
      if {$gap < $gap_limit} {
        break
      }
      delay_pin $block $inst_name ring_clk [delay_cell $gap]
    }
    set ring_at [expr {[slow_arrival $inst_name/ring_clk ring_clk] + [dict get $latency ring_clk]}]
    utl::info FLW 952 [format "%s: registers at %.3f ns on clk and %.3f ns on ring_clk, the top's own at %.3f ns" \
      $inst_name $clk_at $ring_at $top_mean]
  }
}

# SRAM CLOCKS
# Each SRAM gets a buffer of its own, fed from the nearest net of the ungated tree that leaves it at least
# SRAM_CLOCK_LEAD ahead of the registers' mean latency at the slow corner, counting the buffer and its wire. The
# lead shortens the read path and adds to the hold margin of the address and data inputs.
set lead $::env(SRAM_CLOCK_LEAD)
set buffer_delay 0.15
set wire_delay 0.0006 ;# ns per um of clock wire to the buffer
set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]

set by_net {}
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name net_name
  dict lappend by_net $net_name [list $inst_name $pin_name]
}

# The clock of an SRAM's net is the one whose source port drives that net.
proc clock_of_net {block net_name} {
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set bterm [$block findBTerm [get_full_name $source]]
      if {$bterm ne "NULL" && [$bterm getNet] ne "NULL" && [[$bterm getNet] getName] eq $net_name} {
        return [get_name $clock]
      }
    }
  }
  utl::error FLW 942 "SRAM clock net $net_name is not driven by a clock port"
}

set sram_clocks {}
dict for {net_name pins} $by_net {
  set clock [clock_of_net $block $net_name]
  set target [expr {[mean_clock_arrival $clock slow] - $lead - $buffer_delay}]

  # Nets of the ungated tree, reached through buffers, delay cells and pairs of inverters, with their drivers'
  # arrivals.
  set candidates {}
  set frontier [list [list [$block findNet $net_name] 0]]
  while {[llength $frontier]} {
    set next {}
    foreach item $frontier {
      lassign $item net inverted
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
          set output [$inst findITerm X]
          set flip $inverted
        } elseif {[regexp {^sg13g2_inv_} $master]} {
          set output [$inst findITerm Y]
          set flip [expr {!$inverted}]
        } else {
          continue
        }
        set out_net [$output getNet]
        if {$out_net eq "NULL"} {
          continue
        }
        lappend next [list $out_net $flip]
        if {!$flip} {
          set pin [get_pins [$inst getName]/[[$output getMTerm] getName]]
          set arrival [get_property $pin arrival_max_rise]
          lassign [$inst getLocation] x y
          lappend candidates [list $out_net $arrival $x $y]
        }
      }
    }
    set frontier $next
  }

  set by_sram {}
  foreach sram $pins {
    dict lappend by_sram {*}$sram
  }
  dict for {inst_name sram_pins} $by_sram {
    set inst [$block findInst $inst_name]
    set xs {}
    set ys {}
    foreach pin_name $sram_pins {
      set box [[$inst findITerm $pin_name] getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set pin_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set pin_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]

    # The buffer stands just outside the pin edge of the SRAM, in its halo.
    set box [$inst getBBox]
    if {abs($pin_y - [$box yMin]) < abs($pin_y - [$box yMax])} {
      set buffer_y [expr {[$box yMin] - int(4 * $dbu)}]
    } else {
      set buffer_y [expr {[$box yMax] + int(2 * $dbu)}]
    }

    # The nets within 300 um come first, latest estimate first, then those within 1 mm by distance. Each is
    # tried in turn until the lead as timed is within 50 ps of the aim.
    # Where no net leaves the full lead, the earliest within 1 mm serves, with a warning.
    set near {}
    set far {}
    set earliest {}
    foreach candidate $candidates {
      lassign $candidate net arrival x y
      set distance [expr {abs($x - $pin_x) + abs($y - $buffer_y)}]
      set estimate [expr {$arrival + $wire_delay * $distance / $dbu}]
      if {$distance <= 1000 * $dbu} {
        lappend earliest [list $net $estimate]
      }
      if {$estimate > $target} {
        continue
      }
      if {$distance <= 300 * $dbu} {
        lappend near [list $net $estimate]
      } elseif {$distance <= 1000 * $dbu} {
        lappend far [list $net $distance]
      }
    }
    set tries [lrange [concat [lsort -real -decreasing -index 1 $near] [lsort -integer -index 1 $far]] 0 7]
    if {![llength $tries]} {
      if {![llength $earliest]} {
        utl::error FLW 947 "no net of the $clock tree within 1 mm of $inst_name"
      }
      set tries [lrange [lsort -real -index 1 $earliest] 0 0]
      utl::warn FLW 948 "no net of the $clock tree within 1 mm of $inst_name leaves it $lead ns ahead"
    }

    set name "[string map {. _} $inst_name]_clock"
    set buffer [odb::dbInst_create $block $buffer_master "${name}_buffer"]
    set clock_net [odb::dbNet_create $block $name]
    $clock_net setSigType CLOCK
    [$buffer findITerm X] connect $clock_net
    foreach pin_name $sram_pins {
      [$inst findITerm $pin_name] connect $clock_net
    }
    $buffer setLocation $pin_x $buffer_y
    $buffer setPlacementStatus PLACED
    set mean [mean_clock_arrival $clock slow]
    set probe [get_pins $inst_name/[lindex $sram_pins 0]]
    foreach try $tries {
      set source_net [lindex $try 0]
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect $source_net
      estimate_parasitics -placement
      if {$mean - [get_property $probe arrival_max_rise] >= $lead - 0.05} {
        break
      }
    }
    $buffer setDoNotTouch 1
    dict set sram_clocks $inst_name $clock
    utl::info FLW 943 "$inst_name fed from [$source_net getName]"
  }
}
global_connect
detailed_placement
estimate_parasitics -placement

# LEAD AS BUILT
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name
  set mean [mean_clock_arrival [dict get $sram_clocks $inst_name] slow]
  set arrival [get_property [get_pins $inst_name/$pin_name] arrival_max_rise]
  utl::info FLW 944 [format "%s/%s at %.3f ns, %.3f ns ahead of the registers' mean" $inst_name $pin_name \
    $arrival [expr {$mean - $arrival}]]
}

# PORT BUFFERS
# Scan stitching joins scan_in and scan_out straight to flops, and repairs may take out port buffers, so every
# signal port that meets logic gets a buffer of its own, kept out of later repairs.
set clock_ports [lmap clock [all_clocks] {get_full_name [lindex [get_property $clock sources] 0]}]
set count 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    if {![regexp {^sg13g2_buf_} [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {!$bare} {
    continue
  }
  set port [get_ports [$bterm getName]]
  if {[$bterm getIoType] eq "INPUT"} {
    set buffer [insert_buffer -buffer_cell sg13g2_buf_2 -net [get_nets [$net getName]] -buffer_name port_buffer \
      -net_name port_net]
  } else {
    set buffer [insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $port -buffer_name port_buffer -net_name port_net]
  }
  [sta::sta_to_db_inst $buffer] setDoNotTouch 1
  incr count
}
utl::info FLW 946 "$count ports given a buffer"
detailed_placement

repair_timing_helper
detailed_placement
