# Release 2.3 of the grade's partition: release 2.2's partition with the clk copy of CTRL kept through rst_n, laid
# out anew at 8.000 ns by release 2.2's rules in release 2.0's outline and pins, under release 2.2's limits.
include = "signoff/fre_channel_125lp.limits.toml"
design = "designs/fre_channel_23.json"

[vars]
netlist = "build/g125r23/syn/fre_channel/synth.v"

[files]
synth = "$netlist"
def = "build/g125r23/fre_channel/final.def"
gds = "build/g125r23/fre_channel/final.gds"

# DROP-IN
# Release 2.3's partition keeps release 2.0's partition outline, ports and pins, so that the top's fail pins stay
# above its own and the four copies sit as before.
[frozen]
start = "build/g125/fre_channel/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 2.3 is a new layout of release 2.2's partition with the mend of its CTRL copy, in release 2.0's outline and pins"

# Port budgets of the partition. It keeps 25% of the period at each registered pin on the south edge, which leaves
# 75% for the top's wires along the south channel, and takes the fail pins at 50%.
[[timing.port]]
name = ["clk", "ring_clk"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["fail_*"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["rect_*", "bist_*", "ring_in_*", "ring_out_*"]
input_pct = [0.0, 75.0]
output_pct = [0.0, 75.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_2"
load_ff = 20.0

[[mode]]
name = "func"
sdc = ["flow/constraints/fre_channel_125_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/fre_channel_125_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/constraints/fre_channel_125_capture.sdc"]

[[mode]]
name = "bist"
sdc = ["flow/constraints/fre_channel_125_bist.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# The activity comes from the top's bench, which holds the queue's SRAMs too.
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops and chains are put in after the floorplan; the RTL declares the scan ports and ties scan_out low"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches of the scan chains, one at each crossing between clock branches and at each chain's entry"

# CROSSINGS
# In capture the reset synchronizers are bypassed to the ports, which the tester holds static; this entry
# comes first in that mode.
[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["capture"]
reason = "test mode bypasses the reset synchronizers, and the tester holds both resets static while it captures"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_clk.held", "u_rst_clk.meta", "u_clk_reset_ring.meta"]
reason = "rst_n is released in clk through its own synchronizer and reaches ring_clk only through a two-flop synchronizer that clears the ring halves synchronously"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_rst_ring.held", "u_rst_ring.meta", "u_ring_reset_clk.meta"]
reason = "ring_rst_n is released in ring_clk through its own synchronizer and reaches clk only through a two-flop synchronizer that clears the control copies synchronously"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_ctrl_ack.ack", "u_regs.u_ctrl_req.req", "u_regs.u_snap_req.req", "u_regs.u_snap_ack.ack"]
reason = "request and acknowledge levels of the four-phase control and snapshot crossings"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.ctrl_capture"]
reason = "CTRL's capture bit as a level, for the clk copy while rst_n is low and until the first transfer after the release"

[[crossing]]
scheme = "qualified"
from = ["u_regs.ctrl_payload"]
reason = "CTRL and command bits held stable while the control request is up; taken in clk after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.snap_hold"]
reason = "status snapshot held stable while the snapshot acknowledge is up; copied in ring_clk after the synchronized acknowledge"
