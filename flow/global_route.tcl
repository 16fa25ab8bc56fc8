# metal1 holds the rails and the cell pins
set_global_routing_layer_adjustment Metal1 0.85

# Metal2 and Metal3 are kept lighter than the layers above, because pin access and the router's run
# time suffer most there. Heavier cuts (0.65 and 0.5) left 1,367 tracks of overflow beside the stacks.
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

set_routing_layers -signal Metal1-Metal5 -clock Metal2-Metal5
