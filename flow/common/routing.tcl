# ============================================================================
# routing.tcl : routing layers and global-route capacity of a level
# ============================================================================

set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
