# Release 1.2 of the top: release 1.1's top with the BIST answer kept out of rst_n, laid out anew by release 1.0's
# scripts from the patched RTL without the stream stage, then given the stream stage by release 1.1's ECO.
include = "signoff/swingle_fre.limits.toml"
# The kit's extra rules take most of an hour on one core each at this size.
patience = 2
design = "designs/swingle_fre_12.json"

[vars]
netlist = "build/r12/eco/syn/synth.v"

[files]
synth = "$netlist"
def = "build/r12/eco/swingle_fre/final.def"
gds = "build/r12/eco/swingle_fre/final.gds"

# ECO
# The ECO'd top against its own routed top before the ECO: ports, pins, their order and the outline are kept, and no
# cell of that top moves. The fill of the touched rows is placed again.
[frozen]
start = "build/r12/swingle_fre/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "release 1.1's functional ECO on release 1.2's routed top: the registered stream ready"

# Bounds from the change's plan (the plan, Release 1.1 ECO): 210 logic and tie cells, 12 clock buffers, at most one
# hold cell for each new flop and 40 buffers on the new nets; no cell of the routed top moved or resized.
[[goal]]
figure = "cells_added"
max = 330.0

[[goal]]
figure = "cells_moved"
max = 0.0

# The ready port's input buffer becomes a delay cell in its place, for the port's hold into ready_seen.
[[goal]]
figure = "cells_resized"
max = 1.0

[[goal]]
figure = "nets_rerouted"
max = 450.0

# The specification gives the scan ports no budget; they take half the period of clk in every mode.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# The chip grid's TopMetal2 feed points, five a rail spread along the strip, as the flow's power grid step writes
# them (power_sources.toml in the level's build folder).
[power]
sources.VDD = [["TopMetal2", 712.464, 443.560], ["TopMetal2", 2127.792, 443.560], ["TopMetal2", 3543.120, 443.560], ["TopMetal2", 4958.448, 443.560], ["TopMetal2", 6373.776, 443.560]]
sources.VSS = [["TopMetal2", 712.464, 427.560], ["TopMetal2", 2127.792, 427.560], ["TopMetal2", 3543.120, 427.560], ["TopMetal2", 4958.448, 427.560], ["TopMetal2", 6373.776, 427.560]]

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
lef = "build/r12/fre_channel/views/fre_channel.lef"
gds = "build/r12/fre_channel/final.gds"
lib = { slow = "build/r12/fre_channel/views/fre_channel_slow.lib", typical = "build/r12/fre_channel/views/fre_channel_typ.lib", fast = "build/r12/fre_channel/views/fre_channel_fast.lib" }
report = "build/r12/signoff/fre_channel_12/report.json"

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
from = ["rst_n", "ring_rst_n", "trst_n"]
modes = ["capture"]
reason = "test mode bypasses the reset synchronizers, and the tester holds the resets static while it captures"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_clk.held", "u_rst_clk.meta", "u_clk_reset_ring.meta"]
reason = "rst_n is released in clk through its own synchronizer and reaches ring_clk only through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_rst_ring.held", "u_rst_ring.meta", "u_ring_reset_clk.meta"]
reason = "ring_rst_n is released in ring_clk through its own synchronizer and reaches clk only through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["trst_n"]
to = ["u_trst_clear.meta"]
reason = "trst_n reaches clk only through a two-flop synchronizer that clears the clk half of the BIST handshake"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
to = ["u_channel*.rst_n", "u_channel*.ring_rst_n"]
reason = "each partition takes the raw resets at its pins and synchronizes them inside, where its own sign-off checks the scheme"

[[crossing]]
scheme = "synchroniser"
from = ["u_bist_ctrl.start_ack", "u_bist_regs.start_req", "u_top_regs.u_snap_ack.ack", "u_top_regs.u_snap_req.req"]
reason = "request and acknowledge levels of the four-phase BIST start and snapshot crossings"

[[crossing]]
scheme = "qualified"
from = ["u_top_regs.snap_hold"]
reason = "status snapshot held stable while the snapshot acknowledge is up; copied in ring_clk after the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_bist_ctrl.answer_aborted", "u_bist_ctrl.answer_refused", "u_bist_ctrl.answer_fields"]
reason = "BIST answer loaded in the edge that raises the start acknowledge and held, not reset by rst_n, until the next answer; copied in tck after the synchronized acknowledge"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_channel*.scan_in"]
reason = "scan inputs reach the partitions' chains, which shift only with scan_en high in the shift mode"

[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out"]
reason = "the last flop of each chain drives its scan output, which the tester reads only in the shift mode; the stitch picks those flops by placement"

[[crossing]]
scheme = "other"
from = ["trst_n"]
to = ["u_tap.*", "u_bist_regs.*"]
reason = "trst_n resets the TAP and its data registers directly, with TMS held high while it rises, so its release changes no state"

# DECKS
# The ECO's fill leaves one empty site between fill cells every 100 um of the top's rows, which cuts the substrate
# ties that ran the whole strip, so the kit's extra rules now end on the top as on the partition.
[decks]
extra_rules = true
