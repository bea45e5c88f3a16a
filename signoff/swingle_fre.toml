include = "signoff/swingle_fre.limits.toml"
design = "design.json"

[vars]
netlist = "build/syn/swingle_fre/synth.v"

[files]
synth = "$netlist"
def = "build/swingle_fre/final.def"
gds = "build/swingle_fre/final.gds"

# The specification gives the scan ports no budget; they take half the period of clk in every mode.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# The chip grid's TopMetal2 feed points, five a rail spread along the strip, as the flow's power grid step writes
# them (power_sources.toml in the level's build folder).
[power]
sources.VDD = [["TopMetal2", 715.632, 443.560], ["TopMetal2", 2137.296, 443.560], ["TopMetal2", 3558.960, 443.560], ["TopMetal2", 4980.624, 443.560], ["TopMetal2", 6402.288, 443.560]]
sources.VSS = [["TopMetal2", 715.632, 427.560], ["TopMetal2", 2137.296, 427.560], ["TopMetal2", 3558.960, 427.560], ["TopMetal2", 4980.624, 427.560], ["TopMetal2", 6402.288, 427.560]]

[[mode]]
name = "func"
sdc = ["flow/constraints/swingle_fre_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/swingle_fre_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/constraints/swingle_fre_capture.sdc"]

[[mode]]
name = "bist"
sdc = ["flow/constraints/swingle_fre_bist.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "fre_channel"
lef = "build/fre_channel/views/fre_channel.lef"
gds = "build/fre_channel/final.gds"
lib = { slow = "build/fre_channel/views/fre_channel_slow.lib", typical = "build/fre_channel/views/fre_channel_typ.lib", fast = "build/fre_channel/views/fre_channel_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops and chains are put in after the floorplan; the RTL declares the scan ports and ties scan_out low"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches of the scan chains, one at each crossing between clock branches and at each chain's entry"
