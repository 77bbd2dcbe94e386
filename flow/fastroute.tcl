# M6 carries the power straps, which the global router already counts as obstructions; the platform's
# flat 25% reserve on top of them left M6 a few tracks short in the global route, where detailed
# routing closed without a violation, so M6 keeps 5%
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6 0.05
set_global_routing_layer_adjustment M7 0.25
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
