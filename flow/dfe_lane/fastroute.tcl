# Global routing layers and capacity
# Over the tiles, which fill M1 to M5, the top has M6 and M7 alone and no
# pins to reach, so these keep only 10% of their tracks back for detailed
# routing. The lower layers keep the platform's 25%.
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.10
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
