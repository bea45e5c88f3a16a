# Release 2.2, the low-power revision of the 125 MHz grade: the limits of release 2.0's grade, with the
# block, with its four partitions, taking at most 90% of release 2.1's power at the dense workload (80.30 mW),
# and its worst setup slack kept at 0.2 ns or more.
kind = "block"
kit = "ihp-sg13g2"
cells = 24000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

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

[[timing.clock]]
name = "tck"
modes = ["func", "shift", "capture", "bist"]
period_ns = 66.666
uncertainty_ns = [0.05, 2.0]

[[timing.port]]
name = ["clk", "ring_clk", "tck"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["fail*"]
modes = ["func", "shift", "capture", "bist"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["m_axis_*"]
modes = ["func", "shift", "capture", "bist"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func", "shift", "capture", "bist"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

[[timing.port]]
name = ["tms", "tdi", "tdo"]
modes = ["func", "shift", "capture", "bist"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_2"
load_ff = 20.0

[[goal]]
figure = "bench_cycles_per_row"
max = 16.0

[[goal]]
figure = "die_area_um2"
max = 6474000.0

[[goal]]
figure = "power_mw"
max = 72.2

[[goal]]
figure = "setup_slack_ns"
min = 0.2
