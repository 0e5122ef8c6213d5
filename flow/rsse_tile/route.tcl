# GLOBAL ROUTING
# Metal1 to Metal4 only: Metal5 above the tile belongs to the top's signals.
set_routing_layers -signal Metal2-Metal4 -clock Metal2-Metal4
set_global_routing_layer_adjustment Metal2-Metal4 0.3
