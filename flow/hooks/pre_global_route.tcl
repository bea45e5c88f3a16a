# LAYER ADJUSTMENTS
# Each level names its own (GRT_LAYER_ADJUSTMENTS, pairs of layers and share). They replace the floorplan's
# flat value here, so that placement is not changed by them.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layers share} $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layers $share
}

if {[info exists ::env(PARTITION_CELLS)]} {
  source $::env(FLOW_SCRIPTS)/hooks/partition_antennas.tcl
}
