set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# SCAN CELLS AND THEIR CLOCKS
set domain {}
foreach clock [all_clocks] {
  foreach cell [all_registers -clock $clock -edge_triggered] {
    dict set domain [[sta::sta_to_db_inst $cell] getName] [get_name $clock]
  }
}

set cells {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  set name [$inst getName]
  if {![dict exists $domain $name]} {
    utl::error FLW 911 "scan stitch: $name has no clock"
  }
  lappend cells $inst
}
if {![llength $cells]} {
  utl::error FLW 912 "scan stitch: no scan flops"
}

# CHAIN ENDS
# A chain starts at its scan_in port, or, where that port only feeds a hardened partition, at the
# partition's scan_out pin of the same chain.
proc port_bit {name} {
  regexp {\[(\d+)\]$} $name -> bit
  return $bit
}
set starts {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[\d+\]$} [$bterm getName]]} {
    dict set starts [port_bit [$bterm getName]] $bterm
  }
}
set chain_count [dict size $starts]
if {$chain_count == 0} {
  utl::error FLW 913 "scan stitch: no scan_in ports"
}

set start_nets {}
set start_clocks {}
foreach bit [lsort -integer [dict keys $starts]] {
  set bterm [dict get $starts $bit]
  set out [$block findBTerm "scan_out\[$bit\]"]
  if {$out eq "NULL"} {
    utl::error FLW 914 "scan stitch: no scan_out\[$bit\]"
  }
  set net [$bterm getNet]
  set start_net $net
  set start_clock ""
  # Port buffers, and the inverter pairs of timing-driven placement, may stand between the port and the
  # partition.
  set reached {}
  set frontier [list $net]
  while {[llength $frontier]} {
    set next {}
    foreach candidate $frontier {
      if {$candidate eq "NULL"} {
        continue
      }
      lappend reached $candidate
      foreach iterm [$candidate getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[$iterm isInputSignal] && [regexp {^sg13g2_buf_} $master]} {
          lappend next [[$inst findITerm X] getNet]
        } elseif {[$iterm isInputSignal] && [regexp {^sg13g2_inv_} $master]} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set frontier $next
  }
  foreach net $reached {
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$master getType] eq "BLOCK" && [regexp {^scan_in\[(\d+)\]$} [[$iterm getMTerm] getName] -> inner]} {
        set partition [$iterm getInst]
        set source [$partition findITerm "scan_out\[$inner\]"]
        if {[$source getNet] eq "NULL"} {
          $source connect [odb::dbNet_create $block "[$partition getName]_scan_out_$inner"]
        }
        set start_net [$source getNet]
        set start_clock [[$partition findITerm clk] getNet]
      }
    }
  }
  if {$start_net eq "NULL"} {
    set start_net [odb::dbNet_create $block "scan_in_${bit}_net"]
    $bterm connect $start_net
  }
  lappend start_nets $start_net
  lappend start_clocks $start_clock
}

# SYNCHRONIZER FIRST STAGES
# A flop whose D comes from a tie cell or from a flop of another clock is the first stage of a
# synchronizer, and no chain may end on it.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}
# A flop whose D comes, through buffers and inverters, straight from an input port is taken as a first stage too,
# since the port may carry an asynchronous level such as another domain's reset.
set first_stage {}
foreach inst $cells {
  set d [[$inst findITerm D] getNet]
  if {$d eq "NULL"} {
    continue
  }
  set driver [driver_of $d]
  while {$driver ne "NULL" && [llength [[$driver getMaster] getMTerms]] <= 4
         && [regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} {
    set d [[$driver findITerm A] getNet]
    set driver [driver_of $d]
  }
  if {$driver eq "NULL"} {
    if {[llength [$d getBTerms]]} {
      dict set first_stage [$inst getName] 1
    }
    continue
  }
  set driver_name [$driver getName]
  if {[regexp {^sg13g2_tie} [[$driver getMaster] getName]]
      || ([[$driver getMaster] getType] eq "CORE" && [dict exists $domain $driver_name]
          && [dict get $domain $driver_name] ne [dict get $domain [$inst getName]])} {
    dict set first_stage [$inst getName] 1
  }
}

utl::info FLW 917 "scan stitch: [dict size $first_stage] synchronizer first stages kept off the chain ends"

# PLACEMENT ORDER
# One snake over upright strips, west to east, starting north from the south edge. The cells are cut
# into equal runs, one a chain, and each run is regrouped by clock so that it crosses a clock at most
# once. The partition's clk cells come last, so every chain enters the top from clk.
set strip [expr {int(30.0 * $dbu)}]
set keyed {}
foreach inst $cells {
  lassign [$inst getLocation] x y
  set column [expr {$x / $strip}]
  set along [expr {$column % 2 ? -$y : $y}]
  lappend keyed [list $column $along $x $inst]
}
set ordered {}
foreach item [lsort -index 0 -integer [lsort -index 1 -integer [lsort -index 2 -integer $keyed]]] {
  lappend ordered [lindex $item 3]
}

set top_level [expr {[lsearch -exact $start_clocks ""] < 0}]
set total [llength $ordered]
set runs {}
for {set k 0} {$k < $chain_count} {incr k} {
  set first [expr {($total * $k) / $chain_count}]
  set last [expr {($total * ($k + 1)) / $chain_count - 1}]
  lappend runs [lrange $ordered $first $last]
}

proc clock_groups {run domain} {
  set groups {}
  foreach inst $run {
    dict lappend groups [dict get $domain [$inst getName]] $inst
  }
  return $groups
}

proc can_end {group first_stage} {
  foreach inst $group {
    if {![dict exists $first_stage [$inst getName]]} {
      return 1
    }
  }
  return 0
}

# A run's group of another clock than clk that holds only synchronizer first stages joins the same clock's group
# in a neighbouring run, where a chain can end on it.
for {set k 0} {$k < $chain_count} {incr k} {
  dict for {clock group} [clock_groups [lindex $runs $k] $domain] {
    if {$clock eq "clk" || [can_end $group $first_stage]} {
      continue
    }
    foreach j [list [expr {$k + 1}] [expr {$k - 1}]] {
      if {$j < 0 || $j >= $chain_count} {
        continue
      }
      set other [clock_groups [lindex $runs $j] $domain]
      if {[dict exists $other $clock] && [can_end [dict get $other $clock] $first_stage]} {
        lset runs $j [concat [lindex $runs $j] $group]
        lset runs $k [lmap inst [lindex $runs $k] {expr {$inst in $group ? [continue] : $inst}}]
        break
      }
    }
  }
}

# Within a clock group, the flops behind each clock gate stay together, in placement order, and the ungated ones
# come last. Neighbours in a chain then share a branch of the tree, and the shift path steps from a gated branch
# to an earlier one only, so that it needs few hold buffers.
proc gating_order {group} {
  set branches {}
  set ungated {}
  foreach inst $group {
    set net [[$inst findITerm CLK] getNet]
    set gate "NULL"
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "GCLK"} {
          set gate [$iterm getInst]
        }
      }
    }
    if {$gate eq "NULL"} {
      lappend ungated $inst
    } else {
      dict lappend branches [$gate getName] $inst
    }
  }
  set ordered {}
  dict for {gate members} $branches {
    set ordered [concat $ordered $members]
  }
  return [concat $ordered $ungated]
}

set chains {}
for {set k 0} {$k < $chain_count} {incr k} {
  set groups [clock_groups [lindex $runs $k] $domain]
  set clocks [lsort [dict keys $groups]]
  if {"clk" in $clocks} {
    set clocks [lsearch -all -inline -not -exact $clocks clk]
    if {$top_level} {
      set clocks [linsert $clocks 0 clk]
    } else {
      lappend clocks clk
    }
  }
  # A group made only of synchronizer first stages cannot end the chain, so another one that may moves last.
  if {![can_end [dict get $groups [lindex $clocks end]] $first_stage]} {
    foreach clock [lreverse [lrange $clocks 0 end-1]] {
      if {($clock eq "clk" && $top_level) || ![can_end [dict get $groups $clock] $first_stage]} {
        continue
      }
      set clocks [concat [lsearch -all -inline -not -exact $clocks $clock] [list $clock]]
      break
    }
  }
  # Every group ends on a register that is not a synchronizer's first stage, since the group's last flop drives
  # a lockup latch or the scan_out port besides its own second stage.
  set chain {}
  foreach clock $clocks {
    set group [gating_order [dict get $groups $clock]]
    for {set i [expr {[llength $group] - 1}]} {$i >= 0} {incr i -1} {
      if {![dict exists $first_stage [[lindex $group $i] getName]]} {
        break
      }
    }
    if {$i < 0} {
      utl::error FLW 915 "scan stitch: chain $k has a $clock group of synchronizer first stages only"
    }
    set group [concat [lreplace $group $i $i] [list [lindex $group $i]]]
    set chain [concat $chain $group]
  }
  lappend chains $chain
}

# STITCH
set tie_master [$db findMaster sg13g2_tiehi]
set latch_master [$db findMaster sg13g2_dllrq_1]
set latches 0

proc add_lockup {block latch_master tie_master name data_net clock_net inst_near} {
  set latch [odb::dbInst_create $block $latch_master $name]
  set tie [odb::dbInst_create $block $tie_master "${name}_tie"]
  set high [odb::dbNet_create $block "${name}_high"]
  set out [odb::dbNet_create $block "${name}_q"]
  [$tie findITerm L_HI] connect $high
  [$latch findITerm RESET_B] connect $high
  [$latch findITerm D] connect $data_net
  [$latch findITerm GATE_N] connect $clock_net
  [$latch findITerm Q] connect $out
  lassign [$inst_near getLocation] x y
  foreach inst [list $latch $tie] {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  return $out
}

proc prune_driver {net} {
  if {[llength [$net getBTerms]]} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_tie} $master]} {
      odb::dbInst_destroy $inst
    } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
      set input [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      if {$input ne "NULL"} {
        prune_driver $input
      }
    }
  }
}

set report {}
for {set k 0} {$k < $chain_count} {incr k} {
  set chain [lindex $chains $k]
  set net [lindex $start_nets $k]
  set clock_net [lindex $start_clocks $k]
  set previous ""
  set lines {}
  foreach inst $chain {
    set clock [dict get $domain [$inst getName]]
    if {$previous eq "" && $clock_net ne ""} {
      # Into the top: the partition's flops run on their own insertion delay.
      set net [add_lockup $block $latch_master $tie_master "scan_lockup_${k}_in" $net $clock_net $inst]
      lappend lines "lockup scan_lockup_${k}_in [$clock_net getName]"
      incr latches
    } elseif {$previous ne "" && [dict get $domain [$previous getName]] ne $clock} {
      set source_clock [[$previous findITerm CLK] getNet]
      set net [add_lockup $block $latch_master $tie_master "scan_lockup_${k}_$latches" $net $source_clock $inst]
      lappend lines "lockup scan_lockup_${k}_$latches [dict get $domain [$previous getName]]"
      incr latches
    }
    set scd [$inst findITerm SCD]
    $scd disconnect
    $scd connect $net
    set net [[$inst findITerm Q] getNet]
    lappend lines "flop [$inst getName] $clock"
    set previous $inst
  }

  # The RTL ties scan_out low; the port moves to the chain's last flop, and its tie and port buffers go.
  set out [$block findBTerm "scan_out\[$k\]"]
  set old [$out getNet]
  $out disconnect
  if {$old ne "NULL"} {
    prune_driver $old
  }
  $out connect $net

  set flops [llength $chain]
  lappend report [list $k $flops $lines]
}

# The new latches and ties join the supply nets by the grid's rules.
global_connect

# REPORT
set lengths [lmap chain $chains {llength $chain}]
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
utl::info FLW 916 "scan stitch: $chain_count chains, $shortest to $longest flops, $latches lockup latches"

if {[info exists ::env(SCAN_CHAINS_FILE)]} {
  set file [open $::env(SCAN_CHAINS_FILE) w]
  puts $file "# chain flops lockups"
  foreach entry $report {
    lassign $entry k flops lines
    set lockups [llength [lsearch -all $lines "lockup *"]]
    puts $file "chain $k scan_in\[$k\] scan_out\[$k\] $flops $lockups"
  }
  foreach entry $report {
    lassign $entry k flops lines
    puts $file ""
    puts $file "begin $k"
    foreach line $lines {
      puts $file $line
    }
    puts $file "end $k"
  }
  close $file
}
