# Worst setup and hold slack into the registers that release 2.1's metal-only change touches, flat with the
# partitions, in one mode and corner, on release 2.0's top or on release 2.1's.
set mode $::env(MODE)
set corner $::env(CORNER)
set top_out $::env(TOP_OUT)
set partition_out $::env(PARTITION_OUT)
set partitions {u_channel0 u_channel1 u_channel2 u_channel3}

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $partition_out/layout/final.v
read_verilog $top_out/layout/final.v
link_design swingle_fre
proc read_parasitics {} {
  upvar #0 top_out top_out partition_out partition_out corner corner partitions partitions
  read_spef $top_out/parasitics/$corner.spef
  foreach instance $partitions {
    read_spef -path $instance $partition_out/parasitics/$corner.spef
  }
}
set ::clock_tree_built 1
source flow/constraints/$::env(SDC_STEM)_${mode}.sdc
set_propagated_clock [all_clocks]
read_parasitics

# ENDPOINTS
# Cell name patterns (? stands for a bracket) and the pin, with a label for the record.
set endpoints {
  "IDCODE bit 11"       {u_tap.idcode_shift?11?$_*} D
  "IDCODE bit 12"       {u_tap.idcode_shift?12?$_*} D
  "IDCODE bit 27"       {u_tap.idcode_shift?27?$_*} D
  "IDCODE bit 28"       {u_tap.idcode_shift?28?$_*} D
  "IDCODE bit 29"       {u_tap.idcode_shift?29?$_*} D
  "queue_full_seen"     spare_c15_2_flop0 D
  "snap_hold[33]"       spare_c16_2_flop0 D
  "snap_copy[33]"       spare_c15_0_flop0 D
  "STATUS read bit 2"   {u_top_regs.u_node.buffer?3??2?$_*} D
  "chain 7 link"        spare_c15_2_flop0 SCD
  "chain 7 link, next"  {u_datapath.u_queue.pending_bank$_*} SCD
  "chain 10 link"       spare_c16_2_flop0 SCD
  "chain 10 link, next" {u_top_regs.snap_hold?9?$_DFFE_PP_} SCD
  "chain 5 link"        spare_c15_0_flop0 SCD
  "chain 5 link, next"  {u_top_regs.u_node.out_step?0?$_*} SCD
}
set out [open $::env(RESULT) w]
foreach {label pattern pin} $endpoints {
  set cells [get_cells $pattern]
  if {[llength $cells] != 1} {
    puts $out [format "%-22s %-6s %-16s missing (%d cells match)" $label $mode $corner [llength $cells]]
    continue
  }
  set target [get_pins -of_objects $cells -filter "name == $pin"]
  set slacks {}
  foreach side {max min} {
    set path [find_timing_paths -to $target -path_delay $side]
    lappend slacks [expr {[llength $path] ? [format %.3f [get_property [lindex $path 0] slack]] : "-"}]
  }
  puts $out [format "%-22s %-6s %-16s setup %8s hold %8s" $label $mode $corner {*}$slacks]
}
close $out
