# Global routing layers of vieques_iommu_lanes1
# The platform keeps a quarter of every layer's tracks in reserve. Over the
# derivative's macro columns only M6 runs east and west, and it is the only
# layer that overflows (run record r12, at macro pin edges), so M6 keeps
# less in reserve there.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_global_routing_layer_adjustment M6 0.15
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
