# The router's own commands for the metal-only ECO (flow/common/eco_metal.tcl)

# The touched nets keep to the ECO's layers as far as the router can, also where kept wiring reaches higher;
# DRT-9860 names the nets that keep other layers.
proc eco_keep_layers {nets bottom top} {
  set_net_routing -layers $bottom-$top $nets
}

# Opens, dead ends, rings and joints on the routed nets
proc eco_wiring_faults {} {
  return [check_wiring -verbose]
}
