# GLOBAL ROUTING
# Metal2 carries the cell and SRAM pins, so it keeps the most room; Metal5
# carries the long nets across the tiles.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
