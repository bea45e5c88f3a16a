# The 125 MHz grade's post-tree hook. At the top, delay buffers ahead of each tap of the top's own registers
# first bring that tap's registers to the latest partition's registers at the slow corner; release 1.1's hook
# then balances the shift clocks, the partitions' pins against the top's mean, the SRAM clocks, the port
# buffers and the repair.
if {[info exists ::env(TRUNK_CLOCKS)]} {
  set ::clock_tree_built 1
  read_sdc $::env(FRE_SDC_FILE)
  estimate_parasitics -placement
  set block [ord::get_db_block]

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
      if {[regexp {_tap_top_} [$driver getName]]} {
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

  proc tap_means {block} {
    set sums {}
    foreach pin [get_pins -of_objects [all_registers -cells] -filter "is_clock == true"] {
      set iterm [sta::sta_to_db_pin $pin]
      set tap [tap_of $block $iterm]
      if {$tap eq {}} {
        continue
      }
      set arrival [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
      dict lappend sums $tap $arrival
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
  set target 0.0
  foreach inst_name $partitions {
    set target [expr {max($target, [tap_slow_arrival $inst_name/clk clk] + [dict get $latency clk])}]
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
      set delay [insert_buffer -buffer_cell $cell -load_pins [get_pins $tap/A] \
        -location [list [expr {double([lindex $location 0]) / $dbu}] [expr {double([lindex $location 1]) / $dbu}]] \
        -buffer_name ${tap}_balance -net_name ${tap}_balance]
      [sta::sta_to_db_inst $delay] setDoNotTouch 1
      incr added
    }
    estimate_parasitics -placement
    if {!$added} {
      break
    }
  }
  dict for {tap mean} [tap_means $block] {
    utl::info FLW 976 [format "%s: registers at %.3f ns, the latest partition's at %.3f ns (slow)" $tap $mean $target]
  }
}
source $::env(FLOW_SCRIPTS)/hooks/post_cts.tcl
