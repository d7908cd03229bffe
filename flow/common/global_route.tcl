# LOWER LAYER CAPACITY
# The router keeps 10% of M2 and 15% of M3 in reserve, not the platform's 25% on every layer. Pins and
# hold buffers crowd the lower layers in a few tiles, which overflowed at 25% while the partition as a
# whole used under 40% of its tracks.
set_global_routing_layer_adjustment M2 0.10
set_global_routing_layer_adjustment M3 0.15
