# Setup repair at placement, so that placed timing reflects buffered long wires, not only their slew repair.
estimate_parasitics -placement
repair_timing_helper -setup
