set corner $::env(CORNER)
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

# The tree is built, so the port delays take their reference pins and the views carry the insertion delay.
set ::clock_tree_built 1
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef [file join $::env(OUT) fre_channel_$corner.spef]
write_spef $spef
read_spef $spef
read_sdc $sdc
set_propagated_clock [all_clocks]

write_timing_model -library_name fre_channel_$corner [file join $::env(OUT) fre_channel_$corner.lib]
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers [file join $::env(OUT) fre_channel.lef]
}
