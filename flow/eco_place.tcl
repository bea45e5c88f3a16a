define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(ODB)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

set log [open $::env(REPORT) w]
proc note {text} {
  puts $::log $text
  puts $text
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 970 "ECO: no instance $name in the start database"
  }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 971 "ECO: [$inst getName]/$pin is not connected"
  }
  return $net
}

# Moves one pin to another net, after checking that it is where the plan found it.
proc rewire {inst pin from to} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getName] ne [$from getName]} {
    utl::error FLW 972 "ECO: [$inst getName]/$pin is not on [$from getName]"
  }
  # A hold cell of the shift stage is held against the router's changes; the ECO moves its input and holds it again.
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $to
  $inst setDoNotTouch $held
  dict set ::touched [$from getName] 1
  dict set ::touched [$to getName] 1
  note "rewire [$inst getName]/$pin [$from getName] -> [$to getName]"
}

proc new_inst {master name near} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} {
    utl::error FLW 973 "ECO: cannot create $name ($master)"
  }
  lassign $near x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend ::added $inst
  return $inst
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  dict set ::touched $name 1
  return $net
}

proc location {inst} {
  return [$inst getLocation]
}

proc other_sinks {net skip_pins} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    if {[lsearch -exact $skip_pins [[$iterm getMTerm] getName]] >= 0} {
      continue
    }
    lappend sinks $iterm
  }
  return $sinks
}

set ::touched [dict create]
set ::added {}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
set_routing_layers -signal Metal2-TopMetal1
remove_fillers
global_route -start_incremental

# START POINTS
# Traced from the ports and the stage's registers of the routed 1.0 top, since the gates between them carry
# the synthesis and repair names of that run. Each step checks what it finds.
set stage u_datapath.u_axis_out
proc one_cell {inst} {
  return [regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]
}
proc inverts {inst} {
  return [string match sg13g2_inv_* [[$inst getMaster] getName]]
}
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return ""
}
proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}
proc reaches_port {net port} {
  for {set step 0} {$step < 8} {incr step} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return 1
      }
    }
    set loads [other_sinks $net {}]
    if {[llength $loads] != 1 || ![one_cell [[lindex $loads 0] getInst]]} {
      return 0
    }
    set net [output_of [[lindex $loads 0] getInst]]
  }
  return 0
}

set ready_port [$block findBTerm m_axis_tready]
set ready_loads [other_sinks [$ready_port getNet] {}]
if {[llength $ready_loads] != 1} {
  utl::error FLW 974 "ECO: m_axis_tready has [llength $ready_loads] loads, not its input buffer alone"
}
set ready_buffer [[lindex $ready_loads 0] getInst]
set ready_net [output_of $ready_buffer]
# Where the level's settings name READY_INPUT_CELL, the input buffer becomes that delay cell in its place, for the
# port's hold into ready_seen (release 1.2's top, whose select clock runs late enough for the port skew only).
if {[info exists ::env(READY_INPUT_CELL)] && $::env(READY_INPUT_CELL) ne ""} {
  set old_master [[$ready_buffer getMaster] getName]
  $ready_buffer setDoNotTouch 0
  $ready_buffer swapMaster [[ord::get_db] findMaster $::env(READY_INPUT_CELL)]
  # The swap keeps the mirrored cell's right edge; the cell goes back to its own corner, into the free sites on its
  # right, and stays locked through the repairs, whose own legalization would otherwise move it off its row.
  $ready_buffer setLocation {*}[lindex [dict get $before [$ready_buffer getName]] 0]
  $ready_buffer setPlacementStatus LOCKED
  dict set ::touched [[$ready_port getNet] getName] 1
  dict set ::touched [$ready_net getName] 1
  note "ready: [$ready_buffer getName] is $::env(READY_INPUT_CELL) in place of $old_master"
}
set next_valid [find_inst "$stage.m_axis_tvalid\$_DFFE_PN0P_"]
set next_valid_q [pin_net $next_valid Q]
set reset_net [pin_net $next_valid RESET_B]
set valid_net $next_valid_q
set valid_loads [other_sinks $next_valid_q {SCD}]
# Past the buffers that drive the valid alone (one in release 1.0's top, two in release 1.2's).
while {[llength $valid_loads] == 1 && [one_cell [[lindex $valid_loads 0] getInst]]} {
  set valid_net [output_of [[lindex $valid_loads 0] getInst]]
  set valid_loads [other_sinks $valid_net {}]
}

# The words-sent event: the first gate behind the counter flop's D takes the ready and the next entry's valid.
set net [pin_net [find_inst "$stage.stat_word_sent\$_DFF_PN0_"] D]
while {[one_cell [[driver $net] getInst]]} {
  set net [pin_net [[driver $net] getInst] A]
}
set word_sent_gate [[driver $net] getInst]
if {![string match sg13g2_and2_* [[$word_sent_gate getMaster] getName]]} {
  utl::error FLW 975 "ECO: the words-sent event comes from [$word_sent_gate getName], not an and2"
}

# The stall event: a chain of buffers and inverters from a branch of the not-ready signal to the counter flop.
set net [pin_net [find_inst "$stage.stat_stall\$_DFF_PN0_"] D]
set inversions 0
set stall_cell ""
while {[one_cell [[driver $net] getInst]]} {
  set stall_cell [[driver $net] getInst]
  incr inversions [inverts $stall_cell]
  set net [pin_net $stall_cell A]
  if {[llength [other_sinks $net {}]] > 1} {
    break
  }
}
if {$stall_cell eq "" || [llength [other_sinks $net {}]] < 2} {
  utl::error FLW 976 "ECO: no branch found on the stall counter's input"
}
set stall_branch $net

# Every load of the ready and of the next entry's valid, sorted by what it does.
set in_ready_pins {}
foreach iterm [other_sinks $ready_net {}] {
  if {[$iterm getInst] ne $word_sent_gate} {
    lappend in_ready_pins $iterm
  }
}
set tvalid_path ""
set idle_pins {}
foreach iterm [other_sinks $valid_net {}] {
  set inst [$iterm getInst]
  if {$inst eq $word_sent_gate} {
    continue
  }
  set shares_ready 0
  foreach other [$inst getITerms] {
    if {[$other getNet] eq $ready_net} {
      set shares_ready 1
    }
  }
  if {$shares_ready} {
    continue
  }
  if {[one_cell $inst] && [reaches_port [output_of $inst] m_axis_tvalid]} {
    set tvalid_path $iterm
  } else {
    lappend idle_pins $iterm
  }
}
if {$tvalid_path eq "" || [llength $idle_pins] != 1 || [llength $in_ready_pins] == 0} {
  utl::error FLW 977 "ECO: the next entry's valid has an unexpected set of loads on [$valid_net getName]"
}
note "start: ready [$ready_net getName] valid [$valid_net getName] words-sent [$word_sent_gate getName]\
 stall [$stall_cell getName] on [$stall_branch getName] ($inversions inversions)\
 in-ready [lmap i $in_ready_pins {[$i getInst] getName}] idle [[[lindex $idle_pins 0] getInst] getName]"

# The cells of release 1.0 that feed the stream's ports keep their places; the new ones go beside them.
proc near_inst {inst dx dy} {
  lassign [$inst getLocation] x y
  return [list [expr {$x + $dx}] [expr {$y + $dy}]]
}

# SAMPLED READY AND SHOWN VALID
# Each is a register and a clone of it, so that the nine copies of show_next hang on flop outputs without a buffer
# level under the fanout limit of 8: the register feeds the eight copies of the data path, the clone the ninth
# copy and the words-sent event.
set port_buffer [$tvalid_path getInst]
proc stage_flop {name near} {
  global stage reset_net
  set flop [new_inst sg13g2_sdfrbpq_1 "$stage.$name\$_DFF_PN0_" $near]
  set clone [new_inst sg13g2_sdfrbpq_1 "$stage.$name\$_DFF_PN0__clone" $near]
  set nets {}
  foreach inst [list $flop $clone] suffix {"" _clone} {
    set net [new_net "$stage.$name$suffix"]
    [$inst findITerm Q] connect $net
    [$inst findITerm RESET_B] connect $reset_net
    lappend nets $net
  }
  return [list [list $flop $clone] $nets]
}
# The new flops with a reset take the next entry's reset through a buffer of their own, within the fanout limit.
set reset_buffer [new_inst sg13g2_buf_2 "$stage.eco_reset_buf" [near_inst $port_buffer 0 3780]]
[$reset_buffer findITerm A] connect $reset_net
set reset_net [new_net "$stage.eco_reset"]
[$reset_buffer findITerm X] connect $reset_net
dict set ::touched [[pin_net $next_valid RESET_B] getName] 1

lassign [stage_flop ready_seen [near_inst $ready_buffer 0 3780]] ready_flops ready_copies
lassign [stage_flop shown_valid [near_inst $port_buffer 0 3780]] shown_flops shown_copies
lassign $ready_flops ready_seen ready_seen_clone
lassign $shown_flops shown_valid shown_valid_clone
set ready_seen_q [lindex $ready_copies 1]
set shown_valid_q [lindex $shown_copies 1]

# The registers reach the eight data-path copies, spread along 0.7 mm of the port edge, through one strong buffer
# each.
set ::select_nets {}
foreach name {ready_seen shown_valid} flop [list $ready_seen $shown_valid] {
  set buffer [new_inst sg13g2_buf_8 "$stage.eco_${name}_buf" [$flop getLocation]]
  [$buffer findITerm A] connect [pin_net $flop Q]
  set net [new_net "$stage.eco_${name}_fan"]
  [$buffer findITerm X] connect $net
  lappend ::select_nets [pin_net $flop Q] $net
}
set ready_copies [list [lindex $::select_nets 1] [lindex $ready_copies 1]]
set shown_copies [list [lindex $::select_nets 3] [lindex $shown_copies 1]]

# show_next = ready_seen | !shown_valid, in nine copies so that each drives at most eight loads. The last copy
# serves the port's valid and the rewired 1.0 pins.
proc show_copy {k near} {
  global stage ready_copies shown_copies
  set gate [new_inst sg13g2_nand2b_2 "$stage.eco_show_next_$k" $near]
  set net [new_net "$stage.show_next_$k"]
  [$gate findITerm A_N] connect [lindex $ready_copies [expr {$k / 8}]]
  [$gate findITerm B] connect [lindex $shown_copies [expr {$k / 8}]]
  [$gate findITerm Y] connect $net
  lappend ::select_nets $net
  return $net
}
set show_next [show_copy 8 [near_inst $port_buffer 0 7560]]

set valid_gate [new_inst sg13g2_nand2b_1 "$stage.eco_out_tvalid" [near_inst $port_buffer 0 -3780]]
set out_tvalid [new_net "$stage.out_tvalid"]
[$valid_gate findITerm A_N] connect $valid_net
[$valid_gate findITerm B] connect $show_next
[$valid_gate findITerm Y] connect $out_tvalid
foreach flop $shown_flops {
  [$flop findITerm D] connect $out_tvalid
}

# The port's ready now reaches ready_seen alone. The next entry loads when the shown word is taken or there is
# none, so show_next takes the place of the ready in the queue's and the next entry's logic.
foreach iterm [list {*}[$word_sent_gate getITerms]] {
  if {[$iterm getNet] eq $ready_net} {
    rewire $word_sent_gate [[$iterm getMTerm] getName] $ready_net $ready_seen_q
  } elseif {[$iterm getNet] eq $valid_net} {
    rewire $word_sent_gate [[$iterm getMTerm] getName] $valid_net $shown_valid_q
  }
}
foreach iterm $in_ready_pins {
  rewire [$iterm getInst] [[$iterm getMTerm] getName] $ready_net $show_next
}
foreach flop $ready_flops {
  [$flop findITerm D] connect $ready_net
}
dict set ::touched [$ready_net getName] 1

# The stall counter counts shown_valid & !ready_seen, which is !show_next.
if {$inversions % 2 == 0} {
  set stall_gate [new_inst sg13g2_inv_1 "$stage.eco_stall" [near_inst $port_buffer 0 3780]]
  set stall_net [new_net "$stage.stall"]
  [$stall_gate findITerm A] connect $show_next
  [$stall_gate findITerm Y] connect $stall_net
} else {
  set stall_net $show_next
}
rewire $stall_cell A $stall_branch $stall_net

# The port's valid and the idle condition of the BIST start now follow the stage's output.
rewire [$tvalid_path getInst] [[$tvalid_path getMTerm] getName] $valid_net $out_tvalid
foreach iterm $idle_pins {
  rewire [$iterm getInst] [[$iterm getMTerm] getName] $valid_net $out_tvalid
}

# SHOWN DATA
# The next entry's data fed only its port path and the next scan input; the port path now takes the mux.
set shown {}
set muxes {}
for {set i 0} {$i < 64} {incr i} {
  set next_data [find_inst "$stage.m_axis_tdata\\\[$i\\\]\$_DFF_P_"]
  set data_q [pin_net $next_data Q]
  set port_path {}
  foreach iterm [other_sinks $data_q {SCD}] {
    if {[one_cell [$iterm getInst]] && [reaches_port [output_of [$iterm getInst]] "m_axis_tdata\[$i\]"]} {
      lappend port_path $iterm
    }
  }
  if {[llength $port_path] != 1} {
    utl::error FLW 978 "ECO: [$data_q getName] has [llength $port_path] paths to m_axis_tdata\[$i\]"
  }
  set port_inst [[lindex $port_path 0] getInst]
  set flop [new_inst sg13g2_sdfrbpq_1 "$stage.shown_data\\\[$i\\\]\$_DFF_P_" [near_inst $port_inst 0 3780]]
  set mux [new_inst sg13g2_mux2_1 "$stage.eco_out_tdata_$i" [near_inst $port_inst 0 -3780]]
  set shown_q [new_net "$stage.shown_data\\\[$i\\\]"]
  set out_data [new_net "$stage.out_tdata\\\[$i\\\]"]
  [$flop findITerm Q] connect $shown_q
  [$mux findITerm A0] connect $shown_q
  [$mux findITerm A1] connect $data_q
  [$mux findITerm X] connect $out_data
  [$flop findITerm D] connect $out_data
  rewire $port_inst [[[lindex $port_path 0] getMTerm] getName] $data_q $out_data
  set tie [new_inst sg13g2_tiehi "$stage.eco_tie_$i" [near_inst $port_inst 0 7560]]
  set high [new_net "$stage.eco_tie_${i}_high"]
  [$tie findITerm L_HI] connect $high
  [$flop findITerm RESET_B] connect $high
  lappend shown $flop
  lappend muxes $mux
}

# The muxes in groups of eight along the port edge, each group on its own copy of show_next.
set muxes [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $muxes]
for {set k 0} {$k < 8} {incr k} {
  set group [lrange $muxes [expr {8 * $k}] [expr {8 * $k + 7}]]
  set net [show_copy $k [[lindex $group 3] getLocation]]
  foreach mux $group {
    [$mux findITerm S] connect $net
  }
}
set new_flops [concat $ready_flops $shown_flops $shown]
note "ECO: [llength $new_flops] flops, [llength $::added] cells before clock, scan and repair"

# CLOCK
# The shown data flops launch the port paths, as the next entry's flops do, so they are clocked at the next
# entry's mean arrival: eight new leaves of eight flops under one new buffer, which joins the free-running clk tree
# on the nearest net with a strong driver that arrives 0.3 to 0.75 ns earlier and has room under the fanout limit
# of 8. A strong driver keeps the delay of its own sinks nearly as it was. ready_seen and shown_valid start the
# select path to the ports and take the input's hold, so they sit early within the port skew bound, behind three
# small buffers of their own from the same net.
set fanout_limit 8
estimate_parasitics -placement
proc sink_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      incr count
    }
  }
  return $count
}
proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}
proc driver_arrival {net} {
  set iterm [driver $net]
  return [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
}
set arrivals {}
for {set i 0} {$i < 64} {incr i} {
  lappend arrivals [driver_arrival [pin_net [find_inst "$stage.m_axis_tdata\\\[$i\\\]\$_DFF_P_"] CLK]]
}
set target [expr {[tcl::mathop::+ {*}$arrivals] / 64.0}]
note "clock: next entry's mean arrival [format %.3f $target] ns (placement estimate, slow corner)"

set free_nets {}
foreach net [$block getNets] {
  if {[string match clknet_*_clk [$net getName]] && [driver $net] ne ""} {
    lappend free_nets $net
  }
}
proc centroid {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [$inst getLocation] ix iy
    incr x $ix
    incr y $iy
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}
proc nearest_net {nets here low high room master_pattern} {
  set best ""
  foreach net $nets {
    set iterm [driver $net]
    if {![regexp $master_pattern [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    if {[sink_count $net] > $::fanout_limit - $room} {
      continue
    }
    set arrival [driver_arrival $net]
    if {$arrival < $low || $arrival > $high} {
      continue
    }
    set d [distance $here [[$iterm getInst] getLocation]]
    if {$best eq "" || $d < [lindex $best 0]} {
      set best [list $d $net $arrival]
    }
  }
  if {$best eq ""} {
    utl::error FLW 980 "ECO: no clk net with room that arrives between $low and $high ns"
  }
  return $best
}

set shown [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $shown]
lassign [nearest_net $free_nets [centroid $shown] [expr {$target - 0.75}] [expr {$target - 0.3}] 2 \
  {^sg13g2_buf_(8|16)$}] d root arrival
set trunk [new_inst sg13g2_buf_8 "clkbuf_eco_trunk_clk" [centroid $shown]]
set trunk_net [new_net "clknet_eco_trunk_clk"]
$trunk_net setSigType CLOCK
[$trunk findITerm A] connect $root
[$trunk findITerm X] connect $trunk_net
dict set ::touched [$root getName] 1
note "clock: trunk [$trunk getName] on [$root getName] (arrives [format %.3f $arrival] ns, [expr {$d / $dbu}] um away)"
for {set k 0} {$k < 8} {incr k} {
  set group [lrange $shown [expr {8 * $k}] [expr {8 * $k + 7}]]
  set leaf [new_inst sg13g2_buf_4 "clkbuf_leaf_eco_${k}_clk" [centroid $group]]
  set leaf_net [new_net "clknet_leaf_eco_${k}_clk"]
  $leaf_net setSigType CLOCK
  [$leaf findITerm A] connect $trunk_net
  [$leaf findITerm X] connect $leaf_net
  foreach flop $group {
    [$flop findITerm CLK] connect $leaf_net
  }
  note "clock: [$leaf getName] drives [llength $group] shown data flops"
}
# The select flops' clock passes SELECT_DELAYS buffers (two unless the level's settings say otherwise) ahead of
# their leaf.
set select_delays 2
if {[info exists ::env(SELECT_DELAYS)] && $::env(SELECT_DELAYS) ne ""} {
  set select_delays $::env(SELECT_DELAYS)
}
set stage_net $root
for {set k 0} {$k < $select_delays} {incr k} {
  set delay [new_inst sg13g2_buf_1 "clkbuf_eco_select_${k}_clk" [centroid [concat $ready_flops $shown_flops]]]
  [$delay findITerm A] connect $stage_net
  set stage_net [new_net "clknet_eco_select_${k}_clk"]
  $stage_net setSigType CLOCK
  [$delay findITerm X] connect $stage_net
}
set leaf [new_inst sg13g2_buf_1 "clkbuf_leaf_eco_8_clk" [centroid [concat $ready_flops $shown_flops]]]
set leaf_net [new_net "clknet_leaf_eco_8_clk"]
$leaf_net setSigType CLOCK
[$leaf findITerm A] connect $stage_net
[$leaf findITerm X] connect $leaf_net
foreach flop [concat $ready_flops $shown_flops] {
  [$flop findITerm CLK] connect $leaf_net
}
note "clock: [$leaf getName] drives ready_seen and shown_valid from [$root getName]"
# Where the level's settings name PARTITION_CLOCK_DELAYS (a partition and a cell, in pairs), that cell goes ahead of
# the partition's clk pin, beside it, and brings the partition's registers later by its delay (release 1.2's top).
set ::clock_delay_nets {}
if {[info exists ::env(PARTITION_CLOCK_DELAYS)]} {
  foreach {name cell} $::env(PARTITION_CLOCK_DELAYS) {
    set partition [find_inst $name]
    set pin [$partition findITerm clk]
    set box [$pin getBBox]
    set delay [new_inst $cell "clkbuf_eco_${name}_clk" [list [$box xMin] [expr {[$box yMin] - 10 * $dbu}]]]
    set from [$pin getNet]
    set net [new_net "clknet_eco_${name}_clk"]
    $net setSigType CLOCK
    [$delay findITerm A] connect $from
    [$delay findITerm X] connect $net
    rewire $partition clk $from $net
    lappend ::clock_delay_nets $net
    note "clock: $name/clk behind $cell [$delay getName] from [$from getName]"
  }
}

# SCAN
# The new flops join the chains that pass the stream's output register, before the nearest flop of the same
# clock, in equal shares, so that each chain stays within its length and balance limits.
set chain_file [open $::env(CHAINS_IN)]
set chain_lines [split [read $chain_file] "\n"]
close $chain_file
set eco_chains $::env(SCAN_CHAINS)
set quota [dict create]
foreach chain $eco_chains {
  dict set quota $chain [expr {([llength $new_flops] + [llength $eco_chains] - 1) / [llength $eco_chains]}]
}
set chain -1
set candidates {}
set previous ""
foreach line $chain_lines {
  if {[regexp {^begin (\d+)} $line -> chain]} {
    set previous ""
    continue
  }
  if {[regexp {^(flop|lockup) (\S+) (\S+)} $line -> kind name clock]} {
    if {$kind eq "flop" && $clock eq "clk" && $previous ne "" && [lsearch -exact $eco_chains $chain] >= 0} {
      lappend candidates [list $chain [find_inst $name] $name]
    }
    set previous $name
  }
}
set inserted [dict create]
foreach flop [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $new_flops] {
  set best ""
  foreach candidate $candidates {
    lassign $candidate chain next name
    if {[dict get $quota $chain] == 0} {
      continue
    }
    set d [distance [$flop getLocation] [$next getLocation]]
    if {$best eq "" || $d < [lindex $best 0]} {
      set best [list $d $candidate]
    }
  }
  if {$best eq ""} {
    utl::error FLW 979 "ECO: no chain place left for [$flop getName]"
  }
  lassign [lindex $best 1] chain next name
  dict incr quota $chain -1
  set scan_net [pin_net $next SCD]
  [$flop findITerm SCD] connect $scan_net
  [$flop findITerm SCE] connect [pin_net $next SCE]
  [$next findITerm SCD] disconnect
  [$next findITerm SCD] connect [pin_net $flop Q]
  foreach net [list $scan_net [pin_net $next SCE]] {
    dict set ::touched [$net getName] 1
  }
  dict lappend inserted $name [$flop getName]
  note "scan: [$flop getName] before [$next getName] in chain $chain"
}

# The chain list of the hand-off and the scan simulation, with the new flops in their places.
set counts [dict create]
set output {}
set chain -1
foreach line $chain_lines {
  if {[regexp {^begin (\d+)} $line -> chain]} {
    lappend output $line
    continue
  }
  if {[regexp {^flop (\S+) } $line -> name] && [dict exists $inserted $name]} {
    foreach added [dict get $inserted $name] {
      lappend output "flop $added clk"
      dict incr counts $chain
    }
  }
  lappend output $line
}
set chain_out [open $::env(CHAINS_OUT) w]
foreach line $output {
  if {[regexp {^chain (\d+) (\S+) (\S+) (\d+) (\d+)$} $line -> k in out flops lockups] && [dict exists $counts $k]} {
    set line "chain $k $in $out [expr {$flops + [dict get $counts $k]}] $lockups"
  }
  puts $chain_out $line
}
close $chain_out
note "scan: [dict values $counts] flops added to chains [dict keys $counts]"

# PLACEMENT
# Only the new cells move: every cell of release 1.0 is locked while they are legalized.
proc legalize {before} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
global_connect
legalize $before
estimate_parasitics -placement

# REPAIR
# Fanout, slew and capacitance of the new nets, then hold, under the flow's constraints, in which scan_en is free
# so that the new shift paths are repaired too.
# The cells of release 1.0 and every net that the ECO did not touch are held, so the repairs act on the new
# nets alone and leave the signed-off logic as it was.
set held_nets {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {![dict exists $::touched [$net getName]] && ![$net isSpecial]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
# The select network and the partitions' clock delays are sized by hand: repair leaves their nets and gates alone.
# The port's ready reaches the registers through its input buffer alone, so its net takes no hold cell either.
foreach net [concat $::select_nets [list $ready_net] $::clock_delay_nets] {
  $net setDoNotTouch 1
  lappend held_nets $net
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      [$iterm getInst] setDoNotTouch 1
    }
  }
}
# One tie cell beside each shown data flop, as synthesis gives every flop without a reset.
foreach inst [$block getInsts] {
  if {[string match "$stage.eco_tie_*" [$inst getName]]} {
    $inst setDoNotTouch 1
    [pin_net $inst L_HI] setDoNotTouch 1
    lappend held_nets [pin_net $inst L_HI]
  }
}
repair_design
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
global_connect
legalize $before
if {[info exists ::env(READY_INPUT_CELL)] && $::env(READY_INPUT_CELL) ne ""} {
  $ready_buffer setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        dict set ::touched [[$iterm getNet] getName] 1
      }
    }
  }
}

# ROUTING
# Only the nets whose pins changed lose their wires; global routing then routes them alone.
foreach name [dict keys $::touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
write_db $::env(PLACED_ODB)
global_route -end_incremental
detailed_route -output_drc $::env(DRC_REPORT) -droute_end_iter 64 -verbose 1
check_antennas

# FILL
filler_placement $::env(FILL_CELLS)

# FILL BREAKS
# Every cell draws its substrate tie as Activ along its edge, so each boundary between the top's channel rows
# merges into one tie polygon as long as the 7 mm strip, and the kit's extra rules take time with the square of
# such a polygon's vertices. One empty site between two fill cells, at the same x in every row where both
# neighbours are fill, cuts the tie Activ and its pSD every BREAK_PITCH. The two fill cells' NWell still abuts
# and the Metal1 rail runs on, so every rule still applies and no well or tie loses its connection. A break
# beside a logic cell would bring its wider pSD too close, and one a site from a row's end leaves a pSD piece
# under the minimum area, so a break needs two sites of fill on each side.
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set pitch [expr {round($::env(BREAK_PITCH) * $dbu)}]
set fill_master [[ord::get_db] findMaster sg13g2_fill_1]
array set occupant {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match CORE* [$master getType]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set fill [string match sg13g2_fill_* [$master getName]]
  for {set at $x} {$at < $x + [$master getWidth]} {incr at $site} {
    set occupant($y,$at) [list $fill $inst]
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
    set inst [lindex $occupant($y,$x) 1]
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
      set occupant($y,$keep) [list 1 $piece]
    }
    unset occupant($y,$x)
    incr breaks
  }
}
note "fill breaks: $breaks empty sites in $columns columns, one every [expr {$pitch / $dbu}] um"
global_connect
write_db $::env(OUT_ODB)
write_def $::env(OUT_DEF)
write_verilog $::env(OUT_NETLIST)

# RECORD
set added_cells 0
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match *fill* [[$inst getMaster] getName]]} {
    continue
  }
  if {![dict exists $before $name]} {
    incr added_cells
    note "added $name [[$inst getMaster] getName] at [$inst getLocation]"
  } elseif {[lindex [dict get $before $name] 0] ne [$inst getLocation] ||
            [lindex [dict get $before $name] 1] ne [[$inst getMaster] getName]} {
    lappend moved $name
    note "changed $name from [dict get $before $name] to [$inst getLocation] [[$inst getMaster] getName]"
  }
}
note "ECO: $added_cells cells added, [llength $moved] cells of release 1.0 moved or resized, [dict size $::touched] nets rerouted"
close $log
