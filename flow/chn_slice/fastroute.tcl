# GLOBAL ROUTING
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Capacity held back per layer. Metal2 takes most of the pin access and Metal3
# the rest, so those two are derated most to spread the detailed router's work.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
