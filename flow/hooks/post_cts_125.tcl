# The 125 MHz grade's post-tree hook. At the top, delay buffers ahead of each tap of the top's own registers
# first bring that tap's registers to the latest partition's registers at the slow corner; release 1.1's hook
# then balances the shift clocks, the partitions' pins against the top's mean, the SRAM clocks, the port
# buffers and the repair.
if {[info exists ::env(TRUNK_CLOCKS)]} {
  set ::clock_tree_built 1
  read_sdc $::env(FRE_SDC_FILE)
  estimate_parasitics -placement
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  proc tap_slow_arrival {pin_name clock} {
    with_output_to_variable text [list report_arrival -scene slow -digits 6 [get_pins $pin_name]]
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
      utl::error FLW 975 "no $clock arrival at $pin_name"
    }
    return [expr {($early + $late) / 2}]
  }

  # The tap that a register's clock pin hangs under, through buffers, inverters and clock gates.
  proc tap_of {block iterm} {
    for {set depth 0} {$depth < 40} {incr depth} {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        return {}
      }
      set driver {}
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
          set driver [$candidate getInst]
        }
      }
      if {$driver eq {}} {
        return {}
      }
      if {[regexp {^(clk|ring_clk)_tap_top_(west|east)_[0-9]+$} [$driver getName]]} {
        return [$driver getName]
      }
      set iterm {}
      foreach candidate [$driver getITerms] {
        if {[$candidate isInputSignal] && [[$candidate getMTerm] getName] in {A CLK}} {
          set iterm $candidate
        }
      }
      if {$iterm eq {}} {
        return {}
      }
    }
    return {}
  }

  # Mean slow-corner latency of the registers under each tap, both clocks, as sign-off's helper measures it.
  proc tap_means {block} {
    set sums {}
    foreach clock {clk ring_clk} {
      set found [::clock_arrival::sinks $clock]
      if {![dict exists $found slow]} {
        utl::error FLW 984 "no slow-corner latency of $clock"
      }
      dict for {pin latency} [dict get $found slow] {
        set tap [tap_of $block [sta::sta_to_db_pin $pin]]
        if {$tap ne {}} {
          dict lappend sums $tap $latency
        }
      }
    }
    set means {}
    dict for {tap values} $sums {
      dict set means $tap [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }
    return $means
  }

  set latency {}
  set source [open $::env(PARTITION_VIEWS)/fre_channel_slow.latency]
  foreach {clock value} [read $source] {
    dict set latency $clock $value
  }
  close $source
  set partitions [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] in $::env(PARTITION_CELLS) ? [$inst getName] : [continue]}
  }]
  # The aim is the latest of the partitions' register groups on either clock: the ring_clk trunk runs from the
  # west edge, so the east partitions' ring_clk registers come last, and each partition's clk follows its
  # ring_clk (release 1.1's hook) as the top's taps follow the aim.
  set target 0.0
  foreach inst_name $partitions {
    set target [expr {max($target, [tap_slow_arrival $inst_name/clk clk] + [dict get $latency clk],
                               [tap_slow_arrival $inst_name/ring_clk ring_clk] + [dict get $latency ring_clk])}]
  }
  # TAP_LEAD, where the level's settings give it, sets the taps that much ahead of the partitions: the balance
  # stage after routing raises the top's early registers to within its spread of the latest, a gated subtree, so
  # the top's mean ends that much above its taps' mean (release 2.2's top, whose gated subtrees stand deeper).
  set partition_latest $target
  if {[info exists ::env(TAP_LEAD)] && $::env(TAP_LEAD) ne ""} {
    set target [expr {$target - $::env(TAP_LEAD)}]
  }
  set gap_limit $::env(SHIFT_CLOCK_GAP)
  for {set round 0} {$round < 40} {incr round} {
    set added 0
    dict for {tap mean} [tap_means $block] {
      set gap [expr {$target - $mean}]
      if {$gap < $gap_limit} {
        continue
      }
      set cell [expr {$gap > 0.3 ? "sg13g2_buf_1" : "sg13g2_buf_2"}]
      set inst [$block findInst $tap]
      set location [$inst getLocation]
      # The tap is held against repair; it is freed while a delay buffer goes in ahead of it.
      $inst setDoNotTouch 0
      set delay [insert_buffer -buffer_cell $cell -load_pins [get_pins $tap/A] \
        -location [list [expr {double([lindex $location 0]) / $dbu}] [expr {double([lindex $location 1]) / $dbu}]] \
        -buffer_name ${tap}_balance -net_name ${tap}_balance]
      [sta::sta_to_db_inst $delay] setDoNotTouch 1
      $inst setDoNotTouch 1
      incr added
    }
    estimate_parasitics -placement
    if {!$added} {
      break
    }
  }
  dict for {tap mean} [tap_means $block] {
    utl::info FLW 976 [format "%s: registers at %.3f ns, the latest partition's at %.3f ns (slow)" $tap $mean \
      $partition_latest]
  }

  # STREAM STAGE CLOCK
  # The stage's ungated registers (the shown entry, the valid and the counters' events) hang on leaves of the top
  # region's tap, above its gated branches, and read about 0.5 ns before the top's mean once extracted, against
  # sign-off's 0.5 ns port skew bound: one buffer on each of their leaves, ahead of them alone, sets them later.
  set by_net {}
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![regexp {^u_datapath\.u_axis_out\.(shown_data|shown_valid|m_axis_tvalid|stat_)} $name] ||
        ![regexp {^sg13g2_s?dfr} [[$inst getMaster] getName]]} {
      continue
    }
    set pin [$inst findITerm CLK]
    if {[$pin getNet] ne "NULL"} {
      dict lappend by_net [[$pin getNet] getName] [$inst getName]
    }
  }
  set step 0
  dict for {net_name insts} $by_net {
    set pins [get_pins [lmap inst_name $insts {string cat $inst_name /CLK}]]
    set xs {}
    set ys {}
    foreach inst_name $insts {
      lassign [[$block findInst $inst_name] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    set location [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] / double($dbu)}] \
                       [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] / double($dbu)}]]
    set delay [insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $pins -location $location \
      -buffer_name stream_clock_delay_$step -net_name stream_clock_delay_$step]
    [sta::sta_to_db_inst $delay] setDoNotTouch 1
    incr step
  }
  estimate_parasitics -placement
  utl::info FLW 988 "stream stage: $step leaves of its ungated registers given one buffer"

  # READY REGISTER
  # m_axis_tready reaches ready_seen through one port buffer, and repair keeps off that path, so its hold comes
  # from the clock: ready_seen hangs on the net of the clk tree nearest to it that arrives READY_CLOCK_LEAD ahead
  # of the top's mean at the slow corner, within sign-off's port skew bound.
  foreach inst [$block getInsts] {
    if {[regexp {^u_datapath\.u_axis_out\.ready_seen} [$inst getName]]} {
      set ready $inst
    }
  }
  set port_net [[$block findBTerm m_axis_tready] getNet]
  set buffer [insert_buffer -buffer_cell sg13g2_buf_2 -net [get_nets [$port_net getName]] -buffer_name ready_port_buffer \
    -net_name ready_port_net]
  [sta::sta_to_db_inst $buffer] setDoNotTouch 1
  set_dont_touch [get_nets [list [$port_net getName] ready_port_net]]
  estimate_parasitics -placement
  set mean [mean_clock_arrival clk slow]
  set aim [expr {$mean - $::env(READY_CLOCK_LEAD)}]
  lassign [$ready getLocation] rx ry
  set clock_pin [$ready findITerm CLK]
  # The latest net of the ungated tree within 800 um that arrives before the aim, then buffers up to the aim.
  set best_of [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    # Only the tree builder's nets under the top's taps: a trunk net is too early for the port skew bound. A net
    # that an inverter drives counts only where no buffer's net serves (release 2.2's top, whose tree under the
    # east taps carries the rising edge on inverters' nets only).
    if {$driver eq {} || ![regexp {^sg13g2_(buf|inv)_} [[[$driver getInst] getMaster] getName] -> kind] ||
        ![regexp {_clk_tap_top_} [$net getName]]} {
      continue
    }
    lassign [[$driver getInst] getLocation] x y
    set distance [expr {(abs($x - $rx) + abs($y - $ry)) / double($dbu)}]
    if {$distance > 800} {
      continue
    }
    if {[catch {tap_slow_arrival [[$driver getInst] getName]/[[$driver getMTerm] getName] clk} arrival]} {
      continue
    }
    set arrival [expr {$arrival + 0.0006 * $distance}]
    if {$arrival < $aim && (![dict exists $best_of $kind] || $arrival > [lindex [dict get $best_of $kind] 1])} {
      dict set best_of $kind [list $net $arrival]
    }
  }
  set best {}
  foreach kind {inv buf} {
    if {[dict exists $best_of $kind]} {
      set best [dict get $best_of $kind]
    }
  }
  if {$best eq {}} {
    utl::error FLW 982 "no clk tree net within 800 um of ready_seen arrives before [format %.3f $aim] ns"
  }
  $clock_pin disconnect
  $clock_pin connect [lindex $best 0]
  estimate_parasitics -placement
  set pin_name [$ready getName]/CLK
  for {set step 0} {$step < 10 && $aim - [tap_slow_arrival $pin_name clk] > 0.1} {incr step} {
    set delay [insert_buffer -buffer_cell sg13g2_buf_1 -load_pins [get_pins $pin_name] \
      -location [list [expr {double($rx) / $dbu}] [expr {double($ry) / $dbu}]] -buffer_name ready_clock_delay_$step \
      -net_name ready_clock_delay_$step]
    [sta::sta_to_db_inst $delay] setDoNotTouch 1
    estimate_parasitics -placement
    utl::info FLW 985 [format "ready_seen's clock through %d delay buffers at %.3f ns (slow)" [expr {$step + 1}] \
      [tap_slow_arrival $pin_name clk]]
  }
  set arrival [tap_slow_arrival $pin_name clk]
  utl::info FLW 983 [format "ready_seen on %s at %.3f ns, %.3f ns ahead of the top's mean (slow)" \
    [[lindex $best 0] getName] $arrival [expr {$mean - $arrival}]]
}
source $::env(FLOW_SCRIPTS)/hooks/post_cts.tcl
