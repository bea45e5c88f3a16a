set level $::env(LEVEL)
set modes $::env(MODES)

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)

# MODES
# Each mode gets its own scene at the slow corner, from the sign-off files of that mode.
foreach mode $modes {
  set file flow/constraints/${level}_${mode}.sdc
  if {![file exists $file]} {
    utl::error FLW 921 "no constraints for mode $mode: $file"
  }
  read_sdc -mode $mode $file
  define_scene ${mode}_slow -mode $mode -liberty $::env(LIBS)
}

source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement

# SLACK BY MODE
proc endpoint_slacks {scene} {
  with_output_to_variable text {
    report_checks -scenes $scene -path_delay max -format end -group_path_count 1000000 -endpoint_path_count 1
  }
  set slacks {}
  foreach line [split $text "\n"] {
    if {[regexp {\s(-?[0-9]+\.[0-9]+)\s+\((MET|VIOLATED)\)\s*$} $line -> slack]} {
      lappend slacks $slack
    }
  }
  return $slacks
}

set rows {}
foreach mode $modes {
  set scene ${mode}_slow
  set slacks [endpoint_slacks $scene]
  if {![llength $slacks]} {
    utl::error FLW 922 "mode $mode: no timed endpoints"
  }
  set wns [tcl::mathfunc::min 0.0 {*}$slacks]
  set worst [tcl::mathfunc::min {*}$slacks]
  set tns 0.0
  set failing 0
  foreach slack $slacks {
    if {$slack < 0} {
      set tns [expr {$tns + $slack}]
      incr failing
    }
  }
  lappend rows [list $mode $worst $wns $tns $failing [llength $slacks]]

  puts "\n==== $level $mode: worst paths at the slow corner"
  report_checks -scenes $scene -path_delay max -group_path_count 3 -endpoint_path_count 1 -fields {fanout capacitance}
  puts "\n==== $level $mode: unconstrained endpoints"
  report_checks -scenes $scene -path_delay max -unconstrained -group_path_count 5 -format end
}

# TABLE
# The placed target is a worst slack within 5% of the 8.695 ns period in every mode.
set target -0.43
set out [open $::env(RESULT) w]
puts $out [format "%-12s %-8s %10s %10s %10s %8s %9s  %s" level mode worst_ns wns_ns tns_ns failing endpoints target]
foreach row $rows {
  lassign $row mode worst wns tns failing count
  set verdict [expr {$worst >= $target ? "met" : "missed"}]
  puts $out [format "%-12s %-8s %10.3f %10.3f %10.3f %8d %9d  %s" $level $mode $worst $wns $tns $failing $count $verdict]
}
close $out
puts [exec cat $::env(RESULT)]
