# ROUTING RESOURCES
# The detailed router runs short on M2 and M3 where cell pins are dense, while the global router
# saw them half used at the platform's flat 25% derate. Derate the pin layers more, so that global
# routing spreads its demand the way the detailed router has to.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.40

set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
