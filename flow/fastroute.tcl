# Global routing layers and capacity

set_routing_layers \
  -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25


# M6 is the only horizontal signal layer above the macros, which block M1 to M4, so every
# east-west net across the macro band climbs to it; it keeps less in reserve than the others.
set_global_routing_layer_adjustment M6 0.18
