# Global route setup

# Keep signals on M2 to M7 and clock nets on the upper layers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(FBC_CLOCK_LAYERS)

# Reserve part of each layer's tracks for the detailed router
foreach {layer adjustment} $::env(FBC_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Repair hold after global route to the margin used after the tree, with
# the ctl_clk registers left out until the post-route script
set ::env(HOLD_SLACK_MARGIN) $::env(FBC_HOLD_MARGIN)
source $::env(FBC_FLOW_DIR)/hold_exclusion.tcl
