# ARGUMENTS
set options [dict create lanes "" blackbox "" macros "" include "" resets ""]
set sources {}
foreach word $argv {
    if {[regexp {^([a-z]+)=(.*)$} $word -> key value]} {
        dict set options $key $value
    } else {
        lappend sources $word
    }
}
set top [dict get $options top]
set out [dict get $options out]
file mkdir $out

# LIBRARIES
# The standard cells come first because the first library sets the units, and the macros follow.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro [dict get $options macros] {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# Without the technology LEF the wires come from the library's wire load model, which is far too heavy here.
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro [dict get $options macros] {
    read_lef $kit/sg13g2_sram/lef/${macro}.lef
}

# CELLS
# Scan flops are swapped in after the floorplan, so synthesis maps to plain flops only.
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf*}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}
set_thread_count [dict get $options threads]

# SOURCES
set read_options [list -top $top -ignore_assertions]
foreach folder [dict get $options include] {
    lappend read_options -include $folder
}
if {[dict get $options lanes] ne ""} {
    lappend read_options -parameter LANES=[dict get $options lanes]
}
foreach module [dict get $options blackbox] {
    lappend read_options -blackbox $module
}
read_rtl {*}$read_options {*}$sources
if {[dict get $options resets] ne ""} {
    set_reset_inputs [dict get $options resets]
}

# REGISTERS
# Registers keep their names and stay even where they are constant or equal to others, so that the final netlist
# can be compared register by register with the RTL, and stored values keep their polarity.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

link_design

# The clock gates and test muxes that the RTL places stay, including any whose enable is always on.
set kept [get_cells -hierarchical -quiet -filter "ref_name == sg13g2_slgcp_1 || ref_name == sg13g2_mux2_1"]
if {[llength $kept]} {
    set_dont_touch $kept
}

# CONSTRAINTS
read_sdc -read_dir /opt/signoff [dict get $options sdc]

# SYNTHESIS
synthesize -stages $out/stages
write_netlist $out/synth.v
write_reference -findings $out/reference.findings $out/reference.v
write_register_record $out/registers.tsv

# REPORTS
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate > $out/estimate.txt
report_checks -path_count 4 > $out/paths.txt
report_self_check > $out/self_check.txt
