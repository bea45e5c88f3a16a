foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
read_sdc $::env(SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# GLOBAL ROUTE ESTIMATE
# The placed design is routed globally and thrown away; only the congestion is kept.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.3
global_route -allow_congestion -congestion_report_file [file rootname $::env(RESULT)].rpt -verbose
