# The flow drops SDC_FILE before this stage, so the constraints come in under the flow's own name.
set ::clock_tree_built 1
read_sdc $::env(FRE_SDC_FILE)
repair_timing_helper
detailed_placement
