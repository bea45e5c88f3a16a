set mode $::env(MODE)
set corner $::env(CORNER)
set top_out $::env(TOP_OUT)
set result $::env(RESULT)
set here [file dirname $result]
set partitions {u_channel0 u_channel1 u_channel2 u_channel3}
file mkdir $here
file delete -force $result

# DESIGN
# The top as its own sign-off times it: its netlist, its parasitics and the partition's timing view.
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $top_out/layout/final.v
link_design swingle_fre
read_spef $top_out/parasitics/$corner.spef

# CONSTRAINTS
# As in flat timing, shift takes the clocks' own 0.05 ns of hold uncertainty across clk and ring_clk, so that
# both analyses judge the same paths against the same checks.
set ::clock_tree_built 1
# SDC_STEM names the grade's constraints (swingle_fre_125) where it is set.
set stem [expr {[info exists ::env(SDC_STEM)] ? $::env(SDC_STEM) : "swingle_fre"}]
source flow/constraints/${stem}_${mode}.sdc
set_propagated_clock [all_clocks]
if {$mode eq "shift"} {
  set_clock_uncertainty -hold 0.05 -from [get_clocks clk] -to [get_clocks ring_clk]
  set_clock_uncertainty -hold 0.05 -from [get_clocks ring_clk] -to [get_clocks clk]
}
read_spef $top_out/parasitics/$corner.spef

proc path_slacks {args} {
  with_output_to_variable text { report_checks {*}$args -format end -digits 4 }
  regexp -all -inline -- {-?[0-9]+\.[0-9]+(?= \((?:MET|VIOLATED)\))} $text
}

# PATHS ACROSS THE PARTITION PINS
# The same pins and keys as flat timing: out for paths that leave a partition, in for those that enter it.
set crossings {}
file delete $here/crossings.rpt
foreach instance $partitions {
  foreach {direction way} {output out input in} {
    set pins [get_pins -filter "direction == $direction" $instance/*]
    foreach {side check} {max setup min hold} {
      set slacks [path_slacks -path_delay $side -through $pins]
      if {![llength $slacks]} {
        error "no $check path through the $direction pins of $instance"
      }
      lappend crossings ${check}_${way}:$instance=[tcl::mathfunc::min {*}$slacks]
      report_checks -path_delay $side -through $pins -format full_clock_expanded -digits 4 >> $here/crossings.rpt
    }
  }
}

set writer [open $result w]
puts $writer [join [concat mode=$mode corner=$corner $crossings] " "]
close $writer
puts "boundary $mode $corner: [join $crossings { }]"
