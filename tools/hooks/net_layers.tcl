# Keeps the named nets on a range of routing layers, through the router's own command.
proc hold_net_layers {layers names} {
  set_net_routing -layers $layers [get_nets $names]
}
