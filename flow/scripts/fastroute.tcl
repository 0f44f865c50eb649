# ----------------------------------------------------------------------------
# fastroute.tcl  Global routing layers and capacity
# ----------------------------------------------------------------------------

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Lower layers crowd first under the cell pins
foreach layer {Metal2 Metal3 Metal4 Metal5} adjustment $::env(ROUTING_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
