# GLOBAL CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# TOP GRID
# TopMetal2 runs the length of the strip and is the chip grid, so its straps are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -spacing 4.0 -pitch 60.0 -offset 10.0
add_pdn_stripe -grid core -layer TopMetal2 -width 8.0 -spacing 8.0 -pitch 80.0 -offset 20.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# PARTITIONS
# Each partition brings its own grid up to its TopMetal1 pins, which the chip grid crosses.
define_pdn_grid -name partition -macro -cells fre_channel -voltage_domains CORE -halo {0.0 0.0 0.0 0.0}
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

# SRAM GRID
# Their supply pins run upright on Metal4, so Metal5 stripes cross them and climb to TopMetal1.
define_pdn_grid -name sram -macro -cells RM_IHPSG13_1P_512x64_c2_bm_bist -voltage_domains CORE \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 2.0 -pitch 12.0 -offset 3.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
