set mode $::env(MODE)
set corner $::env(CORNER)
set top_out [expr {[info exists ::env(TOP_OUT)] ? $::env(TOP_OUT) : ""}]
set result $::env(RESULT)
file mkdir [file dirname $result]
file delete -force $result

# DESIGN
# The top as its own sign-off times it: its netlist, its parasitics and the partition's timing view.
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design swingle_fre

# The mode's constraints, with the parasitics read before them for the port delays' reference, and again after
# the loads.
set spef $top_out/parasitics/$corner.spef
set parasitics [file exists $spef]
if {$parasitics} {
  read_spef $spef
}
set ::clock_tree_built 1
# SDC_STEM names the grade's constraints (swingle_fre_125) where it is set.
set stem [expr {[info exists ::env(SDC_STEM)] ? $::env(SDC_STEM) : "swingle_fre"}]
source flow/constraints/${stem}_${mode}.sdc
set_propagated_clock [all_clocks]
if {$parasitics} {
  read_spef $spef
}

set out [open $result w]
proc line {text} {
  puts $::out "$::mode/$::corner $text"
}

# FAN-OUT OF THE READY
# Every timing endpoint that m_axis_tready reaches, and every cell on the way, in this mode's case analysis.
set endpoints [lsort [lmap pin [get_fanout -from [get_ports m_axis_tready] -endpoints_only -flat] {
  get_full_name $pin
}]]
set cells {}
foreach cell [get_fanout -from [get_ports m_axis_tready] -only_cells -flat] {
  set name [get_full_name $cell]
  if {$name ne ""} {
    lappend cells $name
  }
}
set cells [lsort $cells]
line "endpoints [llength $endpoints]: [join $endpoints { }]"
line "cells [llength $cells]: [join $cells { }]"

# The timer's own lines for each path from the ready, setup and hold: the cells on the way. The slack of record
# is sign-off's own, since this session's clock latency to the port delays' reference pin differs from it.
foreach delay {max min} {
  with_output_to_variable text {
    report_checks -from [get_ports m_axis_tready] -path_delay $delay -group_path_count 10 \
      -endpoint_path_count 1 -digits 3
  }
  set dump [open [file rootname $::result].$delay.rpt w]
  puts $dump $text
  close $dump
  foreach row [split $text "\n"] {
    if {[regexp {(m_axis_tready|/[A-Z_]+ \(sg13g2|Endpoint|Startpoint)} $row]} {
      line "path $delay | [string trim $row]"
    }
  }
}
close $out
