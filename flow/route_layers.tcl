# ==============================================================================
# route_layers.tcl : global routing capacity by layer
# ==============================================================================

# Each pair is a layer and the share of its tracks kept back from the global
# router for the detailed router's use.
foreach {layer adjustment} $::env(HOOLOCK_ROUTE_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}
