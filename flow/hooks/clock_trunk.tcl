# CLOCK TRUNKS OF THE TOP (125 MHz grade)
# Each clock of TRUNK_CLOCKS gets a trunk of TRUNK_BUFFER repeaters along the middle of the south channel, from
# its port to the partitions' pins and the top's own registers, at most TRUNK_PITCH um apart. At each partition
# pin a tap buffer drives that pin alone; the top's own sinks hang on tap buffers at the trunk's nodes, each
# taking the sinks nearest to it along the strip, and the tree builder builds the subtrees under those tap nets
# and the clock gates they feed, and nothing else. The subtrees are balanced against the partitions after the
# tree (post_cts_125.tcl).
#
# Sourced by the pre-tree hook, after the SRAM clock pins have left the clock nets. It sets CTS_ARGS with the
# nets that the tree builder may build.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trunk_y [expr {round($::env(TRUNK_Y) * $dbu)}]
set pitch [expr {round($::env(TRUNK_PITCH) * $dbu)}]
set trunk_master [[ord::get_db] findMaster $::env(TRUNK_BUFFER)]
set tap_master [[ord::get_db] findMaster $::env(TAP_BUFFER)]
set partition_cells $::env(PARTITION_CELLS)
set ::trunk_tap_nets {}
set ::trunk_taps {}

proc trunk_place {inst x y} {
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  $inst setDoNotTouch 1
}

proc trunk_buffer {block master name x y in_net} {
  set inst [odb::dbInst_create $block $master $name]
  set out [odb::dbNet_create $block ${name}_net]
  $out setSigType CLOCK
  [$inst findITerm A] connect $in_net
  [$inst findITerm X] connect $out
  trunk_place $inst $x $y
  return $out
}

proc iterm_x {iterm} {
  set box [$iterm getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc iterm_y {iterm} {
  set box [$iterm getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

foreach clock $::env(TRUNK_CLOCKS) {
  set bterm [$block findBTerm $clock]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    utl::error FLW 970 "no net at the $clock port"
  }
  set port_net [$bterm getNet]
  set box [$bterm getBBox]
  set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set port_y [expr {([$box yMin] + [$box yMax]) / 2}]

  # Sinks: the partitions' pins and the top's own.
  set partition_pins {}
  set top_sinks {}
  foreach iterm [$port_net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[[[$iterm getInst] getMaster] getName] in $partition_cells} {
      lappend partition_pins $iterm
    } else {
      lappend top_sinks $iterm
    }
  }
  if {![llength $partition_pins]} {
    utl::error FLW 971 "$clock reaches no partition pin"
  }

  # Nodes along the strip: one at each partition pin, and one for the top's sinks east of the last partition
  # pin, at their mean x.
  set nodes {}
  foreach iterm $partition_pins {
    lappend nodes [list [iterm_x $iterm] partition $iterm]
  }
  set last_x [tcl::mathfunc::max {*}[lmap item $nodes {lindex $item 0}]]
  set east {}
  foreach iterm $top_sinks {
    if {[iterm_x $iterm] > $last_x + 500 * $dbu} {
      lappend east [iterm_x $iterm]
    }
  }
  if {[llength $east]} {
    lappend nodes [list [expr {[tcl::mathop::+ {*}$east] / [llength $east]}] region {}]
  }

  # The top's sinks go to the nearest node.
  set node_sinks [dict create]
  foreach iterm $top_sinks {
    set x [iterm_x $iterm]
    set best -1
    set best_distance 0
    for {set i 0} {$i < [llength $nodes]} {incr i} {
      set distance [expr {abs($x - [lindex $nodes $i 0])}]
      if {$best < 0 || $distance < $best_distance} {
        set best $i
        set best_distance $distance
      }
    }
    dict lappend node_sinks $best $iterm
  }
  # A node whose sinks are scan lockup latches alone gets no tap: its latches go to the nearest node with registers,
  # since a tap of one latch would hang far ahead of every register and the balance stage would have to delay it by
  # the whole tree (release 2.2's top, whose gated registers left a node with one latch).
  set latch_nodes [dict keys [dict filter $node_sinks script {index sinks} {
    expr {[llength [lsearch -all -inline -not -glob [lmap iterm $sinks {[$iterm getInst] getName}] scan_lockup_*]] == 0}
  }]]
  foreach index $latch_nodes {
    set x [lindex $nodes $index 0]
    set best -1
    set best_distance 0
    dict for {other sinks} $node_sinks {
      if {$other in $latch_nodes} {
        continue
      }
      set distance [expr {abs($x - [lindex $nodes $other 0])}]
      if {$best < 0 || $distance < $best_distance} {
        set best $other
        set best_distance $distance
      }
    }
    if {$best < 0} {
      utl::error FLW 967 "$clock: no node with registers for the lockup latches of node $index"
    }
    foreach iterm [dict get $node_sinks $index] {
      dict lappend node_sinks $best $iterm
    }
    dict unset node_sinks $index
    utl::info FLW 968 "$clock: the lockup latches of node $index go to node $best"
  }

  # Root buffer beside the port, on the trunk's line for a south pin.
  set root_y [expr {$port_y < $trunk_y ? $trunk_y : $port_y}]
  set root_x [expr {$port_x < 20 * $dbu ? 20 * $dbu : $port_x}]
  set root_net [trunk_buffer $block $trunk_master ${clock}_trunk_root $root_x $root_y $port_net]
  foreach iterm [concat $partition_pins $top_sinks] {
    $iterm disconnect
  }

  # Arms west and east of the root, node by node, with repeaters where two nodes lie more than a pitch apart.
  set order [lsort -real -index 0 [lmap node $nodes {lreplace $node 2 2 [lsearch -exact $nodes $node]}]]
  set west [lreverse [lmap node $order {expr {[lindex $node 0] < $root_x ? $node : [continue]}}]]
  set east_arm [lmap node $order {expr {[lindex $node 0] >= $root_x ? $node : [continue]}}]
  set repeaters 0
  foreach arm [list $west $east_arm] side {west east} {
    set from_x $root_x
    set from_net $root_net
    set step 0
    foreach node $arm {
      lassign $node node_x kind index
      set gap [expr {abs($node_x - $from_x)}]
      set pieces [expr {max(1, int(ceil(double($gap) / $pitch)))}]
      for {set piece 1} {$piece <= $pieces} {incr piece} {
        set x [expr {$from_x + ($node_x - $from_x) * $piece / $pieces}]
        set from_net [trunk_buffer $block $trunk_master ${clock}_trunk_${side}_[incr step] $x $trunk_y $from_net]
        incr repeaters
      }
      set from_x $node_x
      set node_item [lindex $nodes $index]
      # The partition's pin gets a tap of its own.
      if {[lindex $node_item 1] eq "partition"} {
        set iterm [lindex $node_item 2]
        set name "${clock}_tap_[[$iterm getInst] getName]"
        set tap_net [trunk_buffer $block $tap_master $name $node_x [expr {$trunk_y - 8 * $dbu}] $from_net]
        $iterm connect $tap_net
        lappend ::trunk_taps [list $clock partition [$iterm getInst] $name]
      }
      # The top's sinks at this node get a tap, placed at their centre, which the tree builder builds from.
      if {[dict exists $node_sinks $index]} {
        set sinks [dict get $node_sinks $index]
        set xs [lmap iterm $sinks {iterm_x $iterm}]
        set ys [lmap iterm $sinks {iterm_y $iterm}]
        set cx [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
        set cy [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        set feed $from_net
        # A tap far off the trunk (the top region's) is reached through repeaters up to it.
        set rise [expr {abs($cy - $trunk_y)}]
        set hops [expr {int(floor(double($rise) / $pitch))}]
        for {set hop 1} {$hop <= $hops} {incr hop} {
          set y [expr {$trunk_y + ($cy - $trunk_y) * $hop / ($hops + 1)}]
          set feed [trunk_buffer $block $trunk_master ${clock}_trunk_${side}_${step}_up$hop $cx $y $feed]
          incr repeaters
        }
        set name "${clock}_tap_top_${side}_$step"
        set tap_net [trunk_buffer $block $tap_master $name $cx $cy $feed]
        foreach iterm $sinks {
          $iterm connect $tap_net
        }
        lappend ::trunk_tap_nets [$tap_net getName]
        lappend ::trunk_taps [list $clock top $name [llength $sinks]]
      }
    }
  }
  utl::info FLW 972 [format "%s: trunk of %d repeaters, %d partition pins, %d top sinks on %d taps" $clock \
    [expr {$repeaters + 1}] [llength $partition_pins] [llength $top_sinks] [dict size $node_sinks]]
}

# The other clocks' port nets (tck) get their trees as before.
set others {}
foreach clock $::env(TREE_CLOCKS) {
  set bterm [$block findBTerm $clock]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    utl::error FLW 974 "no net at the $clock port"
  }
  lappend others [[$bterm getNet] getName]
}

# Nets behind the clock gates of the tap nets' subtrees and of the other clocks.
set gated {}
set frontier [concat $::trunk_tap_nets $others]
while {[llength $frontier]} {
  set next {}
  foreach net_name $frontier {
    foreach iterm [[$block findNet $net_name] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![regexp {lgcp} [[$inst getMaster] getName]]} {
        continue
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend next [[$out getNet] getName]
        }
      }
    }
  }
  set gated [concat $gated $next]
  set frontier $next
}
utl::info FLW 973 "[llength $::trunk_tap_nets] tap nets, [llength $others] nets of other clocks and [llength $gated] gated nets for the tree builder"
if {[info exists ::env(TRUNK_LIST_GATED)] && !$::env(TRUNK_LIST_GATED)} {
  set gated {}
}
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) -clk_nets [list [concat $::trunk_tap_nets $others $gated]]]
