# RELEASE 2.1: METAL-ONLY CHANGE ON THE GRADE'S TOP
# Release 2.0's routed top gains the IDCODE of release 2.1 and STATUS bit 2 (queue_full_seen) from its spare cells
# alone (the plan, Release 2.1). No cell is added, removed, moved or resized: a spare that is taken into use comes
# off its ties, and only the nets whose pins change are routed again, on Metal2 to Metal4, so that Via4 and every
# layer above it stay as release 2.0 drew them. Fill stays where it is.
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
set block [ord::get_db_block]
set db [ord::get_db]
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set ::log [open $::env(REPORT) w]
proc note {text} {
  puts $::log $text
  flush $::log
  utl::info FLW 980 $text
}

set ::before [dict create]
foreach inst [$block getInsts] {
  dict set ::before [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
set ::touched [dict create]
set ::made {}
set ::used {}

# QUERIES
proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 981 "metal ECO: no instance $name"
  }
  return $inst
}

# A register by its RTL name: synthesis appends the flop's kind ($_DFFE_PN0P_ and the like).
set ::registers [dict create]
foreach inst [$block getInsts] {
  set at [string first "\$_" [$inst getName]]
  if {$at > 0 && [string match sg13g2_*df* [[$inst getMaster] getName]]} {
    dict lappend ::registers [string map {"\\" ""} [string range [$inst getName] 0 $at-1]] $inst
  }
}
proc register {name} {
  set found [expr {[dict exists $::registers $name] ? [dict get $::registers $name] : {}}]
  if {[llength $found] != 1} {
    utl::error FLW 982 "metal ECO: register $name matches [llength $found] instances"
  }
  return [lindex $found 0]
}

proc net_on {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 983 "metal ECO: [$inst getName]/$pin is not connected"
  }
  return $net
}

proc driver_of {net} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    }
  }
  if {[llength $drivers] != 1} {
    utl::error FLW 984 "metal ECO: net [$net getName] has [llength $drivers] drivers"
  }
  return [lindex $drivers 0]
}

proc expect_master {inst pattern} {
  if {![string match $pattern [[$inst getMaster] getName]]} {
    utl::error FLW 985 "metal ECO: [$inst getName] is [[$inst getMaster] getName], not $pattern"
  }
  return $inst
}

proc expect_on {inst pin net} {
  if {[[$inst findITerm $pin] getNet] ne $net} {
    utl::error FLW 986 "metal ECO: [$inst getName]/$pin is not on [$net getName]"
  }
}

# The AOI that selects a register's next value: synthesis drives each of these registers' D through an inverter
# from an a22oi, one of whose inputs is the register's own output, directly or through a buffer.
proc select_gate {register {own_pin A2}} {
  set inverter [expect_master [driver_of [net_on $register D]] sg13g2_inv_*]
  set gate [expect_master [driver_of [net_on $inverter A]] sg13g2_a22oi_*]
  set own [net_on $gate $own_pin]
  if {$own ne [net_on $register Q]} {
    expect_on [expect_master [driver_of $own] sg13g2_buf_*] A [net_on $register Q]
  }
  return $gate
}

proc is_tie {net} {
  return [string match sg13g2_tie* [[[driver_of $net] getMaster] getName]]
}

# EDITS
proc take_spare {name master use} {
  set inst [expect_master [find_inst $name] $master]
  if {![string match spare_* $name]} {
    utl::error FLW 987 "metal ECO: $name is not a spare cell"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && ($net eq "NULL" || ![is_tie $net])} {
      utl::error FLW 988 "metal ECO: spare $name/[[$iterm getMTerm] getName] is not on a tie"
    }
    if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] > 1} {
      utl::error FLW 989 "metal ECO: spare $name already drives [$net getName]"
    }
  }
  lappend ::used [list $name $master $use]
  note "spare $name ($master) becomes $use"
  return $inst
}

# Connects a spare's pin: an input comes off its tie first.
proc hook {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    if {[$iterm isInputSignal] && ![is_tie $old]} {
      utl::error FLW 990 "metal ECO: [$inst getName]/$pin is on [$old getName], not on a tie"
    }
    $iterm disconnect
    dict set ::touched [$old getName] 1
  }
  $iterm connect $net
  dict set ::touched [$net getName] 1
  note "connect [$inst getName]/$pin [expr {$old eq "NULL" ? "-" : [$old getName]}] -> [$net getName]"
}

# Moves a pin of a cell in use from one net to another, after checking that it is where the plan found it.
proc move {inst pin from to} {
  expect_on $inst $pin $from
  set iterm [$inst findITerm $pin]
  $iterm disconnect
  $iterm connect $to
  dict set ::touched [$from getName] 1
  dict set ::touched [$to getName] 1
  note "move [$inst getName]/$pin [$from getName] -> [$to getName]"
}

proc new_net {name} {
  if {[[ord::get_db_block] findNet $name] ne "NULL"} {
    utl::error FLW 991 "metal ECO: net $name exists already"
  }
  set net [odb::dbNet_create [ord::get_db_block] $name]
  lappend ::made $name
  dict set ::touched $name 1
  return $net
}

# SCAN CHAINS
# A used spare flop goes into a chain right after a register of its own clock branch, and takes that register's
# clock leaf, reset and scan enable, so the link needs no lockup latch and shifts with the skew of one leaf.
set ::chains {}
set source [open $::env(CHAINS_IN)]
foreach line [split [read $source] "\n"] {
  lappend ::chains $line
}
close $source

proc join_chain {flop after keep_reset} {
  set after_q [net_on $after Q]
  set next {}
  foreach iterm [$after_q getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SCD"} {
      lappend next [$iterm getInst]
    }
  }
  if {[llength $next] != 1} {
    utl::error FLW 992 "metal ECO: [$after getName] feeds [llength $next] scan inputs"
  }
  set next [lindex $next 0]
  set index -1
  for {set at 0} {$at < [llength $::chains]} {incr at} {
    if {[lrange [split [lindex $::chains $at] " "] 0 1] eq [list flop [$after getName]]} {
      set index $at
    }
  }
  if {$index < 0 || [lrange [split [lindex $::chains $index+1] " "] 0 1] ne [list flop [$next getName]]} {
    utl::error FLW 993 "metal ECO: the chain list does not link [$after getName] to [$next getName]"
  }
  set clock_name [lindex [split [lindex $::chains $index] " "] 2]
  set ::chains [linsert $::chains $index+1 "flop [$flop getName] $clock_name"]

  hook $flop CLK [net_on $after CLK]
  hook $flop SCE [net_on $after SCE]
  if {!$keep_reset} {
    hook $flop RESET_B [net_on $after RESET_B]
  }
  hook $flop SCD $after_q
  move $next SCD $after_q [net_on $flop Q]
  note "chain: [$after getName] -> [$flop getName] -> [$next getName] ($clock_name)"
}

proc write_chains {path} {
  set counts {}
  set chain ""
  foreach line $::chains {
    if {[regexp {^begin (\d+)} $line -> chain]} {
      dict set counts $chain [list 0 0]
    } elseif {[regexp {^(flop|lockup) } $line -> kind] && $chain ne ""} {
      lassign [dict get $counts $chain] flops lockups
      if {$kind eq "flop"} {
        incr flops
      } else {
        incr lockups
      }
      dict set counts $chain [list $flops $lockups]
    } elseif {[string match "end*" $line]} {
      set chain ""
    }
  }
  set out [open $path w]
  foreach line [lrange $::chains 0 end-1] {
    if {[regexp {^chain (\d+) (\S+) (\S+) \d+ \d+$} $line -> chain in out_port]} {
      lassign [dict get $counts $chain] flops lockups
      set line "chain $chain $in $out_port $flops $lockups"
    }
    puts $out $line
  }
  close $out
}

set_routing_layers -signal Metal2-TopMetal1
global_route -start_incremental

# IDCODE 0x2F4E1001
# Bits 12 and 29 reset and capture to 1 in place of 0, bit 28 to 0 in place of 1. Each ID register resets to 0,
# and synthesis keeps a bit that resets to 1 inverted (flop suffix PN1), so bits 12 and 29 now hold their
# inverse and bit 28 its true value: an inverter goes in front of the shift input of bits 12 and 29 and behind
# the output of bits 12 and 28 toward the next lower bit. Capture and hold need no change, since each bit's
# select gate gives 0 at Capture-DR and keeps the register's own output otherwise.
set id_12 [register u_tap.idcode_shift\[12\]]
set id_13 [register u_tap.idcode_shift\[13\]]
set id_28 [register u_tap.idcode_shift\[28\]]
set id_29 [register u_tap.idcode_shift\[29\]]
set id_30 [register u_tap.idcode_shift\[30\]]

set gate_12 [select_gate $id_12]
set cell [take_spare spare_c5_0_inv0 sg13g2_inv_4 "inverter, shift input of IDCODE bit 12"]
hook $cell A [net_on $id_13 Q]
set net [new_net eco21_idcode_12_shift_in]
hook $cell Y $net
move $gate_12 B1 [net_on $id_13 Q] $net

set gate_11 [select_gate [register u_tap.idcode_shift\[11\]]]
set cell [take_spare spare_c5_0_nand0 sg13g2_nand2_2 "inverter (B tied high), IDCODE bit 12 to bit 11"]
hook $cell A [net_on $id_12 Q]
set net [new_net eco21_idcode_12_out]
hook $cell Y $net
move $gate_11 B1 [net_on $id_12 Q] $net

set gate_29 [select_gate $id_29]
set cell [take_spare spare_c5_0_nand1 sg13g2_nand2_2 "inverter (B tied high), shift input of IDCODE bit 29"]
hook $cell A [net_on $id_30 Q]
set net [new_net eco21_idcode_29_shift_in]
hook $cell Y $net
move $gate_29 B1 [net_on $id_30 Q] $net

set gate_27 [select_gate [register u_tap.idcode_shift\[27\]]]
set cell [take_spare spare_c5_0_nor0 sg13g2_nor2_2 "inverter (B tied low), IDCODE bit 28 to bit 27"]
hook $cell A [net_on $id_28 Q]
set net [new_net eco21_idcode_28_out]
hook $cell Y $net
move $gate_27 B1 [net_on $id_28 Q] $net

# QUEUE_FULL_SEEN
# queue_full_seen <= queue_full_seen | queue_full, reset by the clk domain's reset: a mux that selects its own
# output when set and queue_full when clear.
set queue_full [net_on [register u_datapath.u_queue.queue_full] Q]
set seen_flop [take_spare spare_c15_2_flop0 sg13g2_sdfrbpq_1 "register u_top_regs.queue_full_seen"]
set seen [new_net u_top_regs.queue_full_seen]
hook $seen_flop Q $seen
join_chain $seen_flop [register u_datapath.u_queue.write_count\[0\]] 0
set cell [take_spare spare_c15_2_mux0 sg13g2_mux2_2 "next state of queue_full_seen (queue_full_seen | queue_full)"]
hook $cell S $seen
hook $cell A1 $seen
hook $cell A0 $queue_full
set net [new_net eco21_queue_full_seen_next]
hook $cell X $net
hook $seen_flop D $net

# SNAPSHOT, CLK HALF
# snap_hold[33] takes queue_full_seen when the snapshot is taken, as snap_hold[32] takes idle. Its select gate's
# A2 is the take signal, whose leaf net is full: the spare mux hangs on the buffer input one level up.
set hold_32 [register u_top_regs.snap_hold\[32\]]
set hold_gate [select_gate $hold_32 B1]
set take_leaf [net_on $hold_gate A2]
set take [net_on [expect_master [driver_of $take_leaf] sg13g2_buf_*] A]
set hold_flop [take_spare spare_c16_2_flop0 sg13g2_sdfrbpq_1 "register u_top_regs.snap_hold\[33\]"]
set hold_33 [new_net {u_top_regs.snap_hold\[33\]}]
hook $hold_flop Q $hold_33
join_chain $hold_flop [register u_bist_ctrl.u_march.check_addr\[7\]] 1
set cell [take_spare spare_c16_2_mux0 sg13g2_mux2_2 "next state of snap_hold\[33\] (take ? queue_full_seen : snap_hold\[33\])"]
hook $cell S $take
hook $cell A1 $seen
hook $cell A0 $hold_33
set net [new_net eco21_snap_hold_33_next]
hook $cell X $net
hook $hold_flop D $net

# SNAPSHOT, RING HALF
# snap_copy[33] = keep & snap_copy[33] | load & snap_hold[33], with keep and load taken from snap_copy[32]'s select
# gate (A1 and B1), so a clear from the clk reset gives 0 as it does for idle. Three NAND gates build it.
set copy_32 [register u_top_regs.snap_copy\[32\]]
set copy_gate [select_gate $copy_32]
set keep [net_on $copy_gate A1]
set load [net_on $copy_gate B1]
set copy_flop [take_spare spare_c15_0_flop0 sg13g2_sdfrbpq_1 "register u_top_regs.snap_copy\[33\]"]
set copy_33 [new_net {u_top_regs.snap_copy\[33\]}]
hook $copy_flop Q $copy_33
join_chain $copy_flop [register u_top_regs.u_node.run_length\[2\]] 0
set keep_term [take_spare spare_c15_2_nand0 sg13g2_nand2_2 "keep term of snap_copy\[33\]"]
hook $keep_term A $keep
hook $keep_term B $copy_33
set keep_net [new_net eco21_snap_copy_33_keep_n]
hook $keep_term Y $keep_net
set load_term [take_spare spare_c15_2_nand1 sg13g2_nand2_2 "load term of snap_copy\[33\]"]
hook $load_term A $load
hook $load_term B $hold_33
set load_net [new_net eco21_snap_copy_33_load_n]
hook $load_term Y $load_net
set cell [take_spare spare_c15_0_nand0 sg13g2_nand2_2 "next state of snap_copy\[33\]"]
hook $cell A $keep_net
hook $cell B $load_net
set net [new_net eco21_snap_copy_33_next]
hook $cell Y $net
hook $copy_flop D $net

# STATUS READ, BIT 2
# The node takes reg_rdata[2] into buffer[3][2] through its select gate's A1. The status select is the A1 of the
# gate that reads snap_copy[32] (STATUS bit 1): reg_rdata[2] becomes reg_rdata[2] | select & snap_copy[33].
set read_gate [select_gate [register u_top_regs.u_node.buffer\[3\]\[2\]] B1]
set read_2 [net_on $read_gate A1]
expect_master [driver_of $read_2] sg13g2_nand*
set status_gate ""
foreach iterm [[net_on $copy_32 Q] getITerms] {
  set inst [$iterm getInst]
  if {[$inst getName] ne [$copy_gate getName] && [[$iterm getMTerm] getName] eq "A2" &&
      [string match sg13g2_a22oi_* [[$inst getMaster] getName]]} {
    lappend status_gate $inst
  }
}
if {[llength $status_gate] != 1} {
  utl::error FLW 994 "metal ECO: snap_copy\[32\] feeds [llength $status_gate] read gates"
}
set select [net_on [lindex $status_gate 0] A1]
set or_term [take_spare spare_c15_2_aoi0 sg13g2_a21oi_2 "STATUS bit 2 read, inverted"]
hook $or_term A1 $select
hook $or_term A2 $copy_33
hook $or_term B1 $read_2
set or_net [new_net eco21_read_2_n]
hook $or_term Y $or_net
set cell [take_spare spare_c15_2_inv0 sg13g2_inv_4 "STATUS bit 2 read"]
hook $cell A $or_net
set net [new_net eco21_read_2]
hook $cell Y $net
move $read_gate A1 $read_2 $net

# ROUTING
# Only the nets whose pins changed lose their wires. None of them runs on Via4 or above (the plan, Release 2.1),
# which the frozen check of sign-off confirms for every net.
foreach name [lsort [dict keys $::touched]] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 995 "metal ECO: touched net $name is gone"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set out [open $::env(TOUCHED_OUT) w]
puts $out [join [lsort [dict keys $::touched]] "\n"]
close $out
note "nets routed again: [dict size $::touched] ([llength $::made] of them new)"
# The routers keep the flow's layers, since the detailed router routes anew every net that has wire above its top
# layer, and the nets routed again are held to Metal2 to Metal4 by the router's own command (NET_LAYERS_HOOK).
if {![info exists ::env(NET_LAYERS_HOOK)]} {
  utl::error FLW 998 "metal ECO: NET_LAYERS_HOOK is not set"
}
source $::env(NET_LAYERS_HOOK)
hold_net_layers Metal2-Metal4 [dict keys $::touched]
global_route -end_incremental
detailed_route -output_drc $::env(DRC_REPORT) -droute_end_iter 64 -verbose 1
check_antennas

# RECORD
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $::before $name]} {
    note "added $name"
    incr changed
  } elseif {[dict get $::before $name] ne [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]} {
    note "changed $name"
    incr changed
  }
}
if {[dict size $::before] != [llength [$block getInsts]]} {
  note "cells removed: [expr {[dict size $::before] - [llength [$block getInsts]]}]"
  incr changed
}
if {$changed} {
  utl::error FLW 997 "metal ECO: $changed cells added, removed, moved or resized"
}
note "metal ECO: [llength $::used] spare cells used, no cell added, removed, moved or resized"
write_chains $::env(CHAINS_OUT)
write_db $::env(OUT_ODB)
write_def $::env(OUT_DEF)
# Fill, antenna diodes and other cells without a signal pin stay out of the netlist, as the finish step leaves them.
set physical {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set signal 1
      }
    }
    if {!$signal || [$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(OUT_NETLIST)
close $::log
