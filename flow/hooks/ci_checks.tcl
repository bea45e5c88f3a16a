set failures {}
proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL: $message"
}

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
set block [ord::get_db_block]

# CONSTRAINTS
# The flow's file and every mode's file are read into scenes of their own, and any object that one of
# them names but cannot find fails the run.
set files [list flow $::env(SDC)]
foreach mode $::env(MODES) {
  lappend files $mode flow/constraints/$::env(LEVEL)_$mode.sdc
}
foreach {mode file} $files {
  if {![file exists $file]} {
    fail "constraints for $mode missing: $file"
    continue
  }
  if {[catch {with_output_to_variable text {read_sdc -mode $mode $file}} message]} {
    fail "$mode constraints stop: $message"
    continue
  }
  define_scene $mode -mode $mode -liberty $::env(LIBS)
  foreach line [split $text "\n"] {
    if {[regexp {WARNING|ERROR} $line]} {
      fail "$mode constraints: $line"
    }
  }
}

source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement

# UNCONSTRAINED ENDPOINTS
# An endpoint that only a set_max_delay from an unclocked port reaches is listed by check_setup, though it
# has a setup requirement. Such an endpoint is noted; one with no timed path in some mode fails.
with_output_to_variable text {check_setup -verbose -unconstrained_endpoints -no_clock}
foreach line [split $text "\n"] {
  if {[string trim $line] eq "" || [regexp {^Warning: There are \d+ unconstrained endpoints} $line]} {
    continue
  }
  if {![regexp {^\s+(\S+)$} $line -> pin]} {
    fail "check_setup: $line"
    continue
  }
  set endpoint [get_pins -quiet $pin]
  if {![llength $endpoint]} {
    set endpoint [get_ports -quiet $pin]
  }
  set open {}
  foreach {mode file} $files {
    with_output_to_variable paths {report_checks -scenes $mode -to $endpoint -path_delay max -format end}
    if {![regexp {\((MET|VIOLATED)\)} $paths]} {
      lappend open $mode
    }
  }
  if {[llength $open]} {
    fail "unconstrained endpoint $pin in [join $open {, }]"
  } else {
    puts "NOTE: $pin is timed by a path delay alone"
  }
}

# MACROS
# Every block lies inside the core, fixed, on the manufacturing grid, upright or mirrored in x, and
# clear of the others.
set grid [expr {int(round([[[ord::get_db] getTech] getManufacturingGrid]))}]
set core [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getOrient] ni {R0 MX}} {
    fail "macro $name is turned [$inst getOrient]"
  }
  if {$x % $grid || $y % $grid} {
    fail "macro $name at ($x, $y) is off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name leaves the core"
  }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax]
        && [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
      fail "macro $name overlaps $other"
    }
  }
  lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {![llength $boxes]} {
  fail "no macros found"
}

# SUPPLIES
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    fail "no supply net $net_name"
    continue
  }
  # Cells are not on rows yet after global placement, so the grid is checked by its shapes and pins alone.
  if {[catch {check_power_grid -net $net_name -floorplanning} message]} {
    fail "check_power_grid $net_name: $message"
  }
}
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      incr open
      if {$open <= 10} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
    }
  }
}
if {$open > 10} {
  fail "[expr {$open - 10}] more supply pins unconnected"
}

write_def $::env(DEF)
if {[info exists ::env(NETLIST)]} {
  write_verilog $::env(NETLIST)
}

if {[llength $failures]} {
  puts "CHECKS FAILED: [llength $failures]"
} else {
  puts "CHECKS PASSED"
}
