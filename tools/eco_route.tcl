# Router setting of the ECO stage: the nets that the ECO changes keep to a range of layers
proc eco_route_layers {nets range} {
  set_net_routing -layers $range $nets
}
