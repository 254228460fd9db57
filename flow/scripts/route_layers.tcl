# =============================================================================
# route_layers.tcl : global route capacity kept back on each layer
# =============================================================================

foreach {layer share} $::env(ROUTE_LAYER_RESERVE) {
  set_global_routing_layer_adjustment $layer $share
}
