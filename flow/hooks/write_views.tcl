set corner $::env(CORNER)
set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "fre_channel"}]
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)

# The driving cells name the slow library, so they stay out of every view.
set source [open $::env(SDC)]
set text [read $source]
close $source
set sdc [file join $::env(OUT) views_$corner.sdc]
set target [open $sdc w]
foreach line [split $text "\n"] {
  if {![string match "set_driving_cell*" [string trim $line]]} {
    puts $target $line
  }
}
close $target

# EXTRACTION
# The flow's database carries a tenth of the kit's via resistance, so each cut layer takes the technology LEF's
# value again before extraction. Each corner's wires then carry its own capacitance scale (max at slow, min at
# fast), which the SPEF states in its capacitance unit, as sign-off reads them.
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
set spef [file join $::env(OUT) ${level}_$corner.spef]
write_spef $spef
set source [open $spef]
set text [read $source]
close $source
if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $::env(CAP_SCALE) PF" text]} {
  utl::error FLW 953 "no capacitance unit in $spef"
}
set target [open $spef w]
puts -nonewline $target $text
close $target

# The tree is built, so the port delays take their reference pins and the views carry the insertion delay.
set ::clock_tree_built 1
read_spef $spef
read_sdc $sdc
set_propagated_clock [all_clocks]

write_timing_model -library_name ${level}_$corner [file join $::env(OUT) ${level}_$corner.lib]
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers [file join $::env(OUT) $level.lef]
}

# INSERTION DELAY
# The top balances its own tree against the mean register arrival inside the partition, for each clock.
set file [open [file join $::env(OUT) ${level}_$corner.latency] w]
foreach clock [all_clocks] {
  puts $file [format "%s %.4f" [get_name $clock] [mean_clock_arrival [get_name $clock]]]
}
close $file
