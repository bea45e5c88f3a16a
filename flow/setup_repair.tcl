# SETUP REPAIR AFTER THE CLOCK BALANCE (release 2.3's top)
# The balance stage raises early registers' and partitions' clocks after routing, and no repair of the flow sees
# that. This stage times the balanced top on its extraction at the slow corner, as the balance stage does, and
# resizes cells on the paths under SETUP_TARGET, nothing else: no buffer, no clock cell and no move of a cell
# that keeps its size. The resized cells are legalized with every other cell locked, and only their nets are
# routed again.
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal Metal2-TopMetal1
set log [open $::env(REPORT) w]

# EXTRACTION
# As in the balance stage: the cut layers take the technology LEF's resistance, and the wires CAP_SCALE of the
# nominal capacitance.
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
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef [file join $::env(WORK) setup_repair.spef]
write_spef $spef
set source [open $spef]
set text [read $source]
close $source
if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $::env(CAP_SCALE) PF" text]} {
  utl::error FLW 985 "no capacitance unit in $spef"
}
set target [open $spef w]
puts -nonewline $target $text
close $target
read_spef $spef
puts $log [format "before: worst setup slack %.3f ns" [sta::worst_slack_cmd max]]

# SIZING
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    foreach iterm [$net getITerms] {
      [$iterm getInst] setDoNotTouch 1
    }
  }
}
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin $::env(SETUP_TARGET) -sequence size -skip_last_gasp

# Repair leaves a path into a latch alone while the latch could borrow the time, but sign-off reads its slack
# without borrowing: the scan paths from the partitions into the top's lockup latches. On each path still under
# SETUP_TARGET, the buffer or inverter whose next size up gains the most takes it, until the path reaches the
# target or no step gains.
proc path_slack {pin} {
  set path [lindex [find_timing_paths -to $pin -path_delay max -group_path_count 1] 0]
  if {$path eq ""} {
    return 1e9
  }
  return [get_property $path slack]
}
proc next_size {master} {
  if {![regexp {^(sg13g2_(?:buf|inv))_([0-9]+)$} [$master getName] -> stem size]} {
    return NULL
  }
  foreach bigger {2 4 8 16} {
    if {$bigger > $size} {
      set next [[ord::get_db] findMaster ${stem}_$bigger]
      if {$next ne "NULL"} {
        return $next
      }
    }
  }
  return NULL
}
set steps 0
foreach path [find_timing_paths -path_delay max -slack_max $::env(SETUP_TARGET) -group_path_count 50 -endpoint_path_count 1] {
  set end [get_property $path endpoint]
  set cells {}
  foreach point [get_property $path points] {
    set inst [sta::sta_to_db_inst [[get_property $point pin] instance]]
    if {$inst ne "NULL" && $inst ni $cells && [$inst isDoNotTouch] == 0} {
      lappend cells $inst
    }
  }
  while {[set slack [path_slack $end]] < $::env(SETUP_TARGET) && $steps < 40} {
    set best ""
    foreach inst $cells {
      set old [$inst getMaster]
      set next [next_size $old]
      if {$next eq "NULL"} {
        continue
      }
      $inst swapMaster $next
      set gain [expr {[path_slack $end] - $slack}]
      $inst swapMaster $old
      if {$gain > 0.001 && ($best eq "" || $gain > [lindex $best 1])} {
        set best [list $inst $gain $next]
      }
    }
    if {$best eq ""} {
      break
    }
    lassign $best inst gain next
    $inst swapMaster $next
    incr steps
    puts $log [format "path to %s: %s up to %s, %.3f ns gained" [get_full_name $end] [$inst getName] \
      [$next getName] $gain]
  }
}

set resized {}
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    utl::error FLW 986 "setup repair added $name, which this stage must not do"
  }
  if {[dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend resized $inst
    puts $log "resized $name: [dict get $before $name] -> [[$inst getMaster] getName]"
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        dict set touched [[$iterm getNet] getName] 1
      }
    }
  }
}

# LEGALIZE AND ROUTE
set locked {}
foreach inst [$block getInsts] {
  if {$inst ni $resized && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
if {[llength $resized]} {
  detailed_route -output_drc [file join $::env(WORK) setup_repair_drc.rpt] -droute_end_iter 64 -verbose 1
}

# FILL
filler_placement $::env(FILL_CELLS)
source $::env(FLOW_SCRIPTS)/fill_breaks.tcl
global_connect
check_antennas

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
set source [open $spef]
set text [read $source]
close $source
regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $::env(CAP_SCALE) PF" text
set target [open $spef w]
puts -nonewline $target $text
close $target
read_spef $spef
puts $log [format "after: worst setup slack %.3f ns, %d cells resized, %d nets routed again" \
  [sta::worst_slack_cmd max] [llength $resized] [dict size $touched]]
close $log
write_db $::env(OUT_ODB)
