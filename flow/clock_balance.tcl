# CLOCK BALANCE ON THE ROUTED TOP (125 MHz grade)
# The tree stage balances the top's taps on the tree builder's estimate. Extracted, the top's gated subtrees read
# up to 0.5 ns later than that, the ungated leaves and the partitions' pins did not, and the clock targets of the
# plan (125 MHz grade, Clock structure) failed on it. This stage measures every sink on the extracted routed
# database at the slow corner and only adds delay, in rounds of placement, routing and extraction:
# - the top's clk registers are raised to within SPREAD_AIM of the latest of them (the first round does only
#   these, since taking loads off a net moves the latest register and with it the top's mean);
# - from the second round, the top's ring_clk registers to the top's clk mean, and each partition's clk and
#   ring_clk (its pin's arrival plus its view's insertion delay) to that mean less PARTITION_BIAS.
# Each need is carried up the tree as far as every load below a point shares it, so a chain of buffers goes ahead of
# a tap, a clock gate or a leaf buffer rather than ahead of each register. Nothing is taken out of the tree, and
# every cell of the routed layout stays where it was: only the new buffers are legalized, and only the nets whose
# pins changed are routed again.
# The stage also mends the stream ready: the tree stage's hook put ready_port_buffer behind the flow's input buffer
# of m_axis_tready, so the port reached ready_seen through two buffers. The hook's buffer goes, and the input
# buffer becomes READY_INPUT_CELL, a delay cell that gives the port's hold what the hook's early clock on
# ready_seen gave it; ready_seen is then balanced as every other register.
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal Metal2-TopMetal1

set ::log [open $::env(REPORT) w]
proc note {text} {
  puts $::log $text
  flush $::log
  utl::info FLW 990 $text
}

set ::before [dict create]
foreach inst [$block getInsts] {
  dict set ::before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
set ::touched [dict create]
# The tree stage held the taps and the ready's nets against repair; no repair follows here.
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
remove_fillers
global_route -start_incremental

# Only the nets whose pins changed lose their wires; global routing then routes them alone.
proc reroute {tag} {
  set block [ord::get_db_block]
  foreach name [dict keys $::touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  if {[dict size $::touched]} {
    detailed_route -output_drc [file join $::env(WORK) route_drc_$tag.rpt] -droute_end_iter 64 -verbose 1
  }
  set ::touched [dict create]
}

# Only new and resized cells move: every other cell of the routed layout is locked while they are legalized.
set ::free {}
proc legalize {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $::before [$inst getName]] && [$inst getName] ni $::free && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# STREAM READY
# m_axis_tready -> ready_port_buffer (the hook's) -> the flow's input buffer -> ready_seen: the hook's buffer goes,
# the port drives the input buffer again, and the input buffer becomes the delay cell. Where the flow put no input
# buffer on the port (release 2.2's top), the hook's buffer drives ready_seen and becomes the delay cell itself.
proc input_loads {net} {
  lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}
}
set port_net [[$block findBTerm m_axis_tready] getNet]
set first [input_loads $port_net]
if {[llength $first] != 1 || ![string match ready_port_buffer* [[[lindex $first 0] getInst] getName]]} {
  utl::error FLW 991 "m_axis_tready does not drive the hook's ready_port_buffer alone"
}
set hook_buffer [[lindex $first 0] getInst]
set between [[$hook_buffer findITerm X] getNet]
set second [input_loads $between]
set hook_name [$hook_buffer getName]
if {[llength $second] == 1 && [regexp {^u_datapath\.u_axis_out\.ready_seen} [[[lindex $second 0] getInst] getName]]} {
  # Where the flow left the port without an input buffer, the hook's buffer is the one cell and becomes the delay cell.
  set old_master [[$hook_buffer getMaster] getName]
  $hook_buffer setDoNotTouch 0
  $hook_buffer swapMaster [[ord::get_db] findMaster $::env(READY_INPUT_CELL)]
  dict set ::touched [$port_net getName] 1
  dict set ::touched [$between getName] 1
  note "stream ready: the flow left m_axis_tready without an input buffer; m_axis_tready reaches ready_seen through\
    $hook_name alone, now $::env(READY_INPUT_CELL) in place of $old_master"
  lappend ::free $hook_name
} else {
  if {[llength $second] != 1 || ![string match sg13g2_buf_* [[[[lindex $second 0] getInst] getMaster] getName]]} {
    utl::error FLW 992 "ready_port_buffer does not drive one input buffer alone"
  }
  set input_buffer [[lindex $second 0] getInst]
  foreach iterm [input_loads [[$input_buffer findITerm X] getNet]] {
    if {![regexp {^u_datapath\.u_axis_out\.ready_seen} [[$iterm getInst] getName]]} {
      utl::error FLW 993 "the input buffer [$input_buffer getName] drives [[$iterm getInst] getName], not ready_seen alone"
    }
  }
  set input_pin [$input_buffer findITerm A]
  $input_pin disconnect
  odb::dbInst_destroy $hook_buffer
  odb::dbNet_destroy $between
  $input_pin connect $port_net
  set old_master [[$input_buffer getMaster] getName]
  $input_buffer swapMaster [[ord::get_db] findMaster $::env(READY_INPUT_CELL)]
  dict set ::touched [$port_net getName] 1
  dict set ::touched [[[$input_buffer findITerm X] getNet] getName] 1
  note "stream ready: $hook_name removed; m_axis_tready reaches ready_seen through [$input_buffer getName] alone,\
    now $::env(READY_INPUT_CELL) in place of $old_master"
  lappend ::free [$input_buffer getName]
}
global_connect
legalize
reroute ready
global_route -start_incremental

# EXTRACTION
# As for the views (flow/hooks/write_views.tcl): the cut layers take the technology LEF's resistance, and the slow
# corner's wires carry CAP_SCALE of the nominal capacitance, as sign-off extracts them.
set tech [ord::get_db_tech]
set lef [open $::env(TECH_LEF)]
set layer ""
foreach line [split [read $lef] "\n"] {
  if {[regexp {^LAYER\s+(\S+)} $line -> name]} {
    set layer [$tech findLayer $name]
  } elseif {[regexp {^END\s} $line]} {
    set layer ""
  } elseif {$layer ne "NULL" && $layer ne "" && [$layer getType] eq "CUT" &&
            [regexp {^\s+RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
    $layer setResistance $ohms
  }
}
close $lef
define_process_corner -ext_model_index 0 X

proc extract {round} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef [file join $::env(WORK) balance_$round.spef]
  write_spef $spef
  set source [open $spef]
  set text [read $source]
  close $source
  if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $::env(CAP_SCALE) PF" text]} {
    utl::error FLW 995 "no capacitance unit in $spef"
  }
  set target [open $spef w]
  puts -nonewline $target $text
  close $target
  read_spef $spef
}

# ARRIVALS
# The arrival of a clock's rising source edge at a pin, midway between early and late, as sign-off and the flat
# timing measure register latencies.
proc pin_arrivals {pin} {
  with_output_to_variable text { report_arrival -digits 6 $pin }
  set found {}
  foreach line [split $text \n] {
    if {[regexp {^\((\S+) \^\)\s+[rf] (?:---:---\s+[rf] )?(-?[0-9.]+):(-?[0-9.]+)} $line -> clock early late]} {
      if {![dict exists $found $clock]} {
        dict set found $clock [expr {($early + $late) / 2.0}]
      }
    }
  }
  return $found
}
proc arrival {iterm clock} {
  set found [pin_arrivals [sta::db_to_sta_pin $iterm]]
  if {![dict exists $found $clock]} {
    utl::error FLW 996 "no $clock arrival at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [dict get $found $clock]
}

set latency {}
set source [open $::env(PARTITION_VIEWS)/fre_channel_slow.latency]
foreach {clock value} [read $source] {
  dict set latency $clock $value
}
close $source

# The sinks: every register clock pin of the top (latches' enables too), clock gates left out, and each
# partition's clock pins. A sink's key is its db pin.
proc measure {} {
  set block [ord::get_db_block]
  set sinks {}
  foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set view [get_lib_cells -of_objects $cell]
    if {[get_property $view is_memory] || [get_property $view is_clock_gate] ||
        [get_property $view name] in $::env(PARTITION_CELLS)} {
      continue
    }
    set found [pin_arrivals $pin]
    foreach clock {clk ring_clk} {
      if {[dict exists $found $clock]} {
        dict set sinks [sta::sta_to_db_pin $pin] [list register $clock [dict get $found $clock] [get_full_name $pin]]
        break
      }
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $::env(PARTITION_CELLS)} {
      continue
    }
    foreach clock {clk ring_clk} {
      set iterm [$inst findITerm $clock]
      dict set sinks $iterm [list partition $clock [expr {[arrival $iterm $clock] + [dict get $::latency $clock]}] \
        [$inst getName]/$clock]
    }
  }
  return $sinks
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# The need of each sink, in ns of delay to add, and the figures it aims at. In the first round only the top's
# clk registers count.
# Where SETUP_KEEP is set, a register is raised by no more than the setup slack of the paths that it launches, less
# SETUP_KEEP: a later launch takes the same from each of them. No build sets it now: on release 2.3's top it kept
# six registers under the floor and the top's clk spread over its target, and a sizing stage after this one takes
# the paths instead (runs/release-1.2-2.3.rst, Layout runs).
proc launch_slack {iterm} {
  set worst 1e9
  foreach out [[$iterm getInst] getITerms] {
    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
      set slack [get_property [sta::db_to_sta_pin $out] slack_max]
      if {[string is double -strict $slack]} {
        set worst [expr {min($worst, $slack)}]
      }
    }
  }
  return $worst
}
set ::setup_keep [expr {[info exists ::env(SETUP_KEEP)] ? $::env(SETUP_KEEP) : ""}]
set ::capped 0

proc needs {sinks round} {
  set clk_times {}
  dict for {iterm sink} $sinks {
    lassign $sink kind clock time
    if {$kind eq "register" && $clock eq "clk"} {
      lappend clk_times $time
    }
  }
  set latest [tcl::mathfunc::max {*}$clk_times]
  set floor [expr {$latest - $::env(SPREAD_AIM)}]
  set mean [mean [lmap time $clk_times {expr {max($time, $floor)}}]]
  # Where RING_SPREAD_AIM is set, each partition's ring_clk is raised to within it of the latest partition's
  # ring_clk, and each partition's clk to within RING_LEAD_AIM of its own ring_clk: the tree stage can leave one
  # partition's ring_clk later than the others and than its own clk, and this stage only adds delay.
  set ring_latest ""
  set ring_of {}
  dict for {iterm sink} $sinks {
    lassign $sink kind clock time name
    if {$kind eq "partition" && $clock eq "ring_clk"} {
      dict set ring_of [lindex [split $name /] 0] $time
      set ring_latest [expr {$ring_latest eq "" ? $time : max($ring_latest, $time)}]
    }
  }
  set need {}
  dict for {iterm sink} $sinks {
    lassign $sink kind clock time name
    if {$kind eq "register" && $clock eq "clk"} {
      set aim $floor
    } elseif {$round == 1} {
      set aim $time
    } elseif {$kind eq "register"} {
      set aim $mean
    } else {
      set aim [expr {$mean - $::env(PARTITION_BIAS)}]
      if {[info exists ::env(RING_SPREAD_AIM)] && $clock eq "ring_clk"} {
        set aim [expr {max($aim, $ring_latest - $::env(RING_SPREAD_AIM))}]
      } elseif {[info exists ::env(RING_LEAD_AIM)] && $clock eq "clk"} {
        set aim [expr {max($aim, [dict get $ring_of [lindex [split $name /] 0]] - $::env(RING_LEAD_AIM))}]
      }
    }
    set raise [expr {max(0.0, $aim - $time)}]
    if {$::setup_keep ne "" && $kind eq "register" && $raise > 0.0} {
      set room [expr {max(0.0, [launch_slack $iterm] - $::setup_keep)}]
      if {$room < $raise} {
        set raise $room
        incr ::capped
      }
    }
    dict set need $iterm $raise
  }
  return [list $need $floor $mean $latest]
}

# CARRYING NEEDS UP THE TREE
# A buffer, an inverter or a clock gate passes its input's delay to every load, so its own need is the least of
# its loads'. Any other load (an SRAM, a tck register) needs nothing, so no delay goes ahead of it.
proc clock_input {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_(buf|inv)_[0-9]+$} $master]} {
    return [$inst findITerm A]
  }
  if {[regexp {^sg13g2_s?lgcp_[0-9]+$} $master]} {
    return [$inst findITerm CLK]
  }
  return NULL
}
proc clock_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}
proc timing_loads {net} {
  lmap iterm [$net getITerms] {
    expr {[$iterm isInputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]] ?
          $iterm : [continue]}
  }
}
proc need_of {iterm} {
  if {[dict exists $::need $iterm]} {
    return [dict get $::need $iterm]
  }
  set inst [$iterm getInst]
  if {[clock_input $inst] ne $iterm} {
    return 0.0
  }
  set net [[clock_output $inst] getNet]
  set least 1e9
  foreach load [timing_loads $net] {
    set least [expr {min($least, [need_of $load])}]
  }
  if {$least == 1e9} {
    set least 0.0
  }
  dict set ::need $iterm $least
  return $least
}

# INSERTION
# A chain ahead of a group of loads on one net: the first buffer drives the group (buf_4 for registers or more
# than three loads, buf_2 for two or three, buf_1 for one), and buf_1 stages go ahead of it until the group's first pin reads the aimed arrival, on the
# timer's figures for the new short nets. The next round's extraction corrects what that misjudges.
set ::chains 0
set ::added_cells 0
proc location_of {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  list [expr {[mean $xs] / $::dbu}] [expr {[mean $ys] / $::dbu}]
}
proc pin_clock {iterm} {
  dict for {clock time} [pin_arrivals [sta::db_to_sta_pin $iterm]] {
    return $clock
  }
  utl::error FLW 997 "no clock at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
proc insert_chain {iterms delay round} {
  set first [lindex $iterms 0]
  set clock [pin_clock $first]
  set start [arrival $first $clock]
  set aim [expr {$start + $delay}]
  set old_net [$first getNet]
  dict set ::touched [$old_net getName] 1
  set registers 0
  foreach iterm $iterms {
    if {[clock_input [$iterm getInst]] eq "NULL"} {
      incr registers
    }
  }
  if {$registers || [llength $iterms] > 3} {
    set cell sg13g2_buf_4
  } elseif {[llength $iterms] > 1} {
    set cell sg13g2_buf_2
  } else {
    set cell sg13g2_buf_1
  }
  set location [location_of $iterms]
  set name clock_balance_${round}_$::chains
  incr ::chains
  set pins [lmap iterm $iterms {sta::db_to_sta_pin $iterm}]
  set head [insert_buffer -buffer_cell $cell -load_pins $pins -location $location -buffer_name ${name}_0 \
    -net_name ${name}_0]
  incr ::added_cells
  set stages 1
  while {[arrival $first $clock] < $aim - 0.06 && $stages < 40} {
    set input [[sta::sta_to_db_inst $head] findITerm A]
    set head [insert_buffer -buffer_cell sg13g2_buf_1 -load_pins [list [sta::db_to_sta_pin $input]] \
      -location $location -buffer_name ${name}_$stages -net_name ${name}_$stages]
    incr ::added_cells
    incr stages
  }
  for {set k 0} {$k < $stages} {incr k} {
    dict set ::touched ${name}_$k 1
  }
  return [list $stages [expr {[arrival $first $clock] - $start}]]
}

# Group the loads of a net by the need left once the delay above them is counted, and descend.
set ::min_need $::env(MIN_NEED)
proc distribute {net above round} {
  if {[dict exists $::visited [$net getName]]} {
    return
  }
  dict set ::visited [$net getName] 1
  set left {}
  foreach load [timing_loads $net] {
    set rest [expr {[need_of $load] - $above}]
    lappend left [list $load $rest]
  }
  set left [lsort -real -index 1 $left]
  set groups {}
  set group {}
  set low 0
  foreach item $left {
    lassign $item load rest
    if {$rest < $::min_need} {
      lappend groups [list 0.0 [list $load]]
      continue
    }
    if {$group ne {} && $rest - $low > $::min_need} {
      lappend groups [list $low $group]
      set group {}
    }
    if {$group eq {}} {
      set low $rest
    }
    lappend group $load
  }
  if {$group ne {}} {
    lappend groups [list $low $group]
  }
  foreach item $groups {
    lassign $item delay loads
    if {$delay > 0} {
      lassign [insert_chain $loads $delay $round] stages got
      note [format "round %d: %d stage(s) ahead of %d load(s) of %s (%s ...), %.3f ns for %.3f" $round $stages \
        [llength $loads] [$net getName] [[[lindex $loads 0] getInst] getName] $got $delay]
    }
    foreach load $loads {
      set inst [$load getInst]
      if {[clock_input $inst] eq $load} {
        distribute [[clock_output $inst] getNet] [expr {$above + $delay}] $round
      }
    }
  }
}

proc report_groups {sinks title} {
  set groups {}
  dict for {iterm sink} $sinks {
    lassign $sink kind clock time name
    set group [expr {$kind eq "partition" ? [lindex [split $name /] 0] : "top"}]
    dict lappend groups "$clock $group" $time
  }
  foreach key [lsort [dict keys $groups]] {
    set values [dict get $groups $key]
    note [format "%s: %-22s mean %.3f ns, %.3f to %.3f, %d sinks" $title $key [mean $values] \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [llength $values]]
  }
}

# ROUNDS
# The taps are the roots: the trunks and their balance chains above them are left as they are.
set rounds $::env(ROUNDS)
for {set round 1} {1} {incr round} {
  extract $round
  set sinks [measure]
  report_groups $sinks "round $round, extracted"
  lassign [needs $sinks $round] ::need floor mean latest
  set most 0.0
  dict for {iterm value} $::need {
    set most [expr {max($most, $value)}]
  }
  note [format "round %d: latest clk register %.3f ns, floor %.3f, aimed mean %.3f, largest need %.3f ns" $round \
    $latest $floor $mean $most]
  if {$::setup_keep ne ""} {
    note [format "round %d: %d registers raised less than their aim, to keep %.2f ns of the setup they launch" \
      $round $::capped $::setup_keep]
    set ::capped 0
  }
  set top_clk {}
  dict for {iterm sink} $sinks {
    lassign $sink kind clock time name
    if {$kind ne "partition" && $clock eq "clk"} {
      lappend top_clk [list $time $name]
    }
  }
  foreach item [lrange [lsort -real -decreasing -index 0 $top_clk] 0 4] {
    note [format "round %d: late clk sink %s at %.3f ns" $round [lindex $item 1] [lindex $item 0]]
  }
  if {$most < $::min_need || $round > $rounds} {
    break
  }
  set ::visited [dict create]
  set taps [lmap inst [$block getInsts] {
    expr {[regexp {^(clk|ring_clk)_tap_(top_(west|east)_[0-9]+|u_channel[0-9]+)$} [$inst getName]] ? $inst : [continue]}
  }]
  foreach inst $taps {
    if {[clock_input $inst] ne "NULL"} {
      set input [clock_input $inst]
      set own [need_of $input]
      if {$own >= $::min_need} {
        lassign [insert_chain [list $input] $own $round] stages got
        note [format "round %d: %d stage(s) ahead of tap %s, %.3f ns for %.3f" $round $stages [$inst getName] $got $own]
      } else {
        set own 0.0
      }
      distribute [[clock_output $inst] getNet] $own $round
    }
  }
  global_connect
  legalize
  reroute $round
  global_route -start_incremental
}
reroute final

# FILL
filler_placement $::env(FILL_CELLS)
source $::env(FLOW_SCRIPTS)/fill_breaks.tcl
global_connect
check_antennas

set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $::before $name] && ![string match sg13g2_fill_* [[$inst getMaster] getName]] &&
      [lindex [dict get $::before $name] 0] ne [$inst getLocation]} {
    incr moved
  }
}
note "clock balance: $::added_cells buffers in $::chains chains added, $moved cells of the routed layout moved (fill aside)"
write_db $::env(OUT_ODB)
close $::log
