# The bottom arm's notch channel carries u_bank3's buses past u_bank2, and u_bank2's own, on three
# horizontal layers. The platform's 25% reserve left it over capacity while every edge still had free
# tracks, so the reserve is 10% on every layer.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.10
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
