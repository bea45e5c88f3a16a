set mode $::env(MODE)
set corner $::env(CORNER)
set top_out $::env(TOP_OUT)
set partition_out $::env(PARTITION_OUT)
set result $::env(RESULT)
set here [file dirname $result]
set partitions {u_channel0 u_channel1 u_channel2 u_channel3}
set groups [concat $partitions top]
file mkdir $here
file delete -force $result

# DESIGN
# Only the standard cells and the SRAMs are read. The partition comes in as its own netlist, never as its view.
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $partition_out/layout/final.v
read_verilog $top_out/layout/final.v
link_design swingle_fre

# PARASITICS
proc read_parasitics {} {
  upvar #0 top_out top_out partition_out partition_out corner corner partitions partitions
  read_spef $top_out/parasitics/$corner.spef
  foreach instance $partitions {
    read_spef -path $instance $partition_out/parasitics/$corner.spef
  }
}
read_parasitics

# CONSTRAINTS
# The port budgets of the SDC count from the mean arrival at the registers, which the helper it sources takes
# only once a tree is flagged as built. The SPEF is read again afterwards, because nets reduced for the SDC's
# arrival queries keep their old load otherwise.
set ::clock_tree_built 1
# SDC_STEM names the grade's constraints (swingle_fre_125) where it is set.
set stem [expr {[info exists ::env(SDC_STEM)] ? $::env(SDC_STEM) : "swingle_fre"}]
source flow/constraints/${stem}_${mode}.sdc
set_propagated_clock [all_clocks]
# In shift the mode keeps 0.25 ns of hold across clk and ring_clk for the skew that each level's own analysis
# cannot see. That skew is timed here as it stands, so the clocks' own 0.05 ns applies.
if {$mode eq "shift"} {
  set_clock_uncertainty -hold 0.05 -from [get_clocks clk] -to [get_clocks ring_clk]
  set_clock_uncertainty -hold 0.05 -from [get_clocks ring_clk] -to [get_clocks clk]
}
read_parasitics

# Slacks of the worst path of each path group that the search finds.
proc path_slacks {args} {
  with_output_to_variable text { report_checks {*}$args -format end -digits 4 }
  regexp -all -inline -- {-?[0-9]+\.[0-9]+(?= \((?:MET|VIOLATED)\))} $text
}

# SLACK
# The port delays count from the mean latency of every register here, partitions' too, while the top's own
# sign-off counts them from its own registers and judges them there. The figures judged here are those of paths
# between registers and macros, and from the asynchronous resets; port paths are reported apart.
set sequential [concat [all_registers] [get_cells -hierarchical -filter "is_memory == 1"]]
set sources [concat $sequential [get_ports {rst_n ring_rst_n trst_n}]]
foreach {side name} {max setup min hold} {
  set slacks [path_slacks -path_delay $side -from $sources -to $sequential -group_path_count 1000000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint]
  if {![llength $slacks]} {
    error "no $name path between registers"
  }
  set ${name}_wns [tcl::mathfunc::min {*}$slacks]
  set ${name}_tns [tcl::mathop::+ 0.0 {*}[lmap slack $slacks {expr {$slack < 0 ? $slack : [continue]}}]]
  set ${name}_all [worst_slack -$side]
}

report_checks -path_delay max -from $sources -to $sequential -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 4 \
  > $here/setup.rpt
report_checks -path_delay min -from $sources -to $sequential -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 4 \
  > $here/hold.rpt

# PATHS ACROSS THE PARTITION PINS
# Worst path each way through the pins of every partition, for setup and for hold, with the paths in full.
set crossings {}
file delete $here/crossings.rpt
foreach instance $partitions {
  foreach {direction way} {output out input in} {
    set pins [get_pins -filter "direction == $direction" $instance/*]
    foreach {side check} {max setup min hold} {
      set slacks [path_slacks -path_delay $side -through $pins]
      set worst [expr {[llength $slacks] ? [tcl::mathfunc::min {*}$slacks] : "none"}]
      lappend crossings ${check}_${way}:$instance=$worst
      report_checks -path_delay $side -through $pins -format full_clock_expanded -digits 4 >> $here/crossings.rpt
    }
  }
}

# UNCONSTRAINED ENDPOINTS
# The timer's list also holds data pins that only a set_max_delay from an input without input delay bounds,
# such as the reset level synchronizers. Those that have a timed late path are counted apart as bounded.
check_setup -verbose -unconstrained_endpoints > $here/check_setup.txt
set reader [open $here/check_setup.txt]
set text [read $reader]
close $reader
set listed {}
foreach line [split $text \n] {
  if {[regexp {^\s+(\S+)\s*$} $line -> name]} {
    lappend listed $name
  }
}
set count 0
regexp {There (?:are|is) (\d+) unconstrained} $text -> count
if {$count != [llength $listed]} {
  error "check_setup counts $count unconstrained endpoints but lists [llength $listed]"
}
set unconstrained {}
set bounded {}
foreach name $listed {
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    set pin [get_ports -quiet $name]
  }
  if {[llength $pin] && [llength [path_slacks -path_delay max -to $pin]]} {
    lappend bounded $name
  } else {
    lappend unconstrained $name
  }
}

# ANNOTATION
# A driver whose net has no load has no wire to extract and is left out.
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set unannotated {}
set dangling {}
foreach line [split $text \n] {
  if {![regexp {^\s+(\S+/\S+)\s*$} $line -> name]} continue
  set loads [get_pins -quiet -of_objects [get_nets -quiet -of_objects [get_pins $name]] -filter "direction == input"]
  if {[llength $loads]} {
    lappend unannotated $name
  } else {
    lappend dangling $name
  }
}
if {![regexp {Found (\d+) unannotated} $text -> count] || $count != [llength $unannotated] + [llength $dangling]} {
  error "report_parasitic_annotation lists [llength $unannotated] and [llength $dangling] drivers against its count"
}

# CLOCK ARRIVAL
# Each pin takes the arrival of its clock's rising source edge, midway between early and late, as sign-off
# measures port registers against the mean. Clock gates are no sinks and are left out.
proc group_of {name} {
  if {[regexp {^(u_channel[0-9]+)/} $name -> instance]} {
    return $instance
  }
  return top
}

proc pin_arrivals {pin} {
  with_output_to_variable text { report_arrival -digits 6 $pin }
  set found {}
  foreach line [split $text \n] {
    if {[regexp {^\((\S+) \^\)\s+[rf] (?:---:---\s+[rf] )?(-?[0-9.]+):(-?[0-9.]+)} $line -> clock early late]} {
      dict set found $clock [expr {($early + $late) / 2.0}]
    }
  }
  return $found
}

set register_times {}
set sram_times {}
set gates 0
foreach pin [all_registers -clock_pins] {
  set view [get_lib_cells -of_objects [get_cells -of_objects $pin]]
  if {[get_property $view is_memory]} continue
  if {[get_property $view is_clock_gate]} {
    incr gates
    continue
  }
  dict for {clock time} [pin_arrivals $pin] {
    dict lappend register_times $clock,[group_of [get_full_name $pin]] $time
  }
}
foreach cell [get_cells -hierarchical -filter "is_memory == 1"] {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {![sta::is_clock $pin]} continue
    dict for {clock time} [pin_arrivals $pin] {
      dict lappend sram_times $clock,[group_of [get_full_name $pin]] $time
    }
  }
}

proc summary {times key} {
  if {![dict exists $times $key]} {
    return none
  }
  set values [dict get $times $key]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  format %.4f/%.4f/%.4f/%d [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values] [llength $values]
}

set table [open $here/arrivals.txt w]
puts $table [format "%-10s %-8s %-10s %9s %9s %9s %7s" sinks clock group min_ns mean_ns max_ns pins]
set arrivals {}
foreach {kind times} [list registers $register_times srams $sram_times] {
  foreach clock {clk ring_clk} {
    foreach group $groups {
      set figures [summary $times $clock,$group]
      lappend arrivals $kind:$clock:$group=$figures
      if {$figures ne "none"} {
        puts $table [format "%-10s %-8s %-10s %9.4f %9.4f %9.4f %7d" $kind $clock $group {*}[split $figures /]]
      }
    }
  }
}

# Spread of the clk group means along the strip.
set means {}
foreach group $groups {
  set figures [summary $register_times clk,$group]
  if {$figures ne "none"} {
    lappend means [lindex [split $figures /] 1]
  }
}
set spread [expr {[llength $means] == [llength $groups] ? \
  [format %.4f [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]] : "none"}]
puts $table "clk spread of the register group means: $spread ns"
puts $table "clock gates left out: $gates"
close $table

# RESULT
set fields [list mode=$mode corner=$corner \
  setup_wns=[format %.4f $setup_wns] setup_tns=[format %.4f $setup_tns] \
  hold_wns=[format %.4f $hold_wns] hold_tns=[format %.4f $hold_tns] \
  ports_setup_wns=[format %.4f $setup_all] ports_hold_wns=[format %.4f $hold_all] \
  {*}$crossings \
  unconstrained=[llength $unconstrained] unconstrained_pins=[join $unconstrained ,] \
  bounded=[llength $bounded] unannotated=[llength $unannotated] unannotated_pins=[join $unannotated ,] \
  dangling=[llength $dangling] \
  {*}$arrivals clk_spread=$spread]
set writer [open $result w]
puts $writer [join $fields " "]
close $writer
puts [exec cat $here/arrivals.txt]
puts "flat $mode $corner: setup $setup_wns ns (tns $setup_tns), hold $hold_wns ns (tns $hold_tns),\
  [llength $unconstrained] unconstrained, [llength $bounded] bounded only by a path delay"
