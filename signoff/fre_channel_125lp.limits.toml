# Release 2.2, the low-power revision of the 125 MHz grade: the limits of release 2.0's grade, with the
# partition taking at most 90% of release 2.1's power at the dense workload (18.14 mW, release 2.0's partition),
# and its worst setup slack kept at 0.2 ns or more.
kind = "block"
kit = "ihp-sg13g2"
cells = 34000

[limits]
ir_drop_pct = 0.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = "clk"
modes = ["func", "capture", "bist"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name = "ring_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = "ring_clk"
modes = ["func", "capture", "bist"]
period_ns = 33.333
uncertainty_ns = [0.05, 1.0]

[[goal]]
figure = "die_area_um2"
max = 1123500.0

[[goal]]
figure = "power_mw"
max = 16.3

[[goal]]
figure = "setup_slack_ns"
min = 0.2
