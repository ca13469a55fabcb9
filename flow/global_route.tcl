# Global route setup

# Keep signals on M2 to M7 and clock nets on the upper layers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(FBC_CLOCK_LAYERS)

# Reserve part of each layer's tracks for the detailed router
foreach {layer adjustment} $::env(FBC_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Leave the ctl_clk registers out of hold timing until the post-route
# script takes them back for its own hold repair
source $::env(FBC_FLOW_DIR)/hold_exclusion.tcl
