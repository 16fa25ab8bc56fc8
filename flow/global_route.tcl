# metal1 holds the rails and the cell pins
set_global_routing_layer_adjustment Metal1 0.85
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1

set_routing_layers -signal Metal1-Metal5 -clock Metal2-Metal5
