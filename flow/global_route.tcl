# metal1 holds the rails and the cell pins
set_global_routing_layer_adjustment Metal1 0.85

# Metal2 is kept light because the router's pin access and its run time suffer most there
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

set_routing_layers -signal Metal1-Metal5 -clock Metal2-Metal5
