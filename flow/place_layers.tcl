# The floorplan's global-route cuts, which the routability-driven placement reads. They stay as
# the placement of release 1.3 was made; the router takes its own in global_route.tcl.
set_global_routing_layer_adjustment Metal1 0.75
set_global_routing_layer_adjustment Metal2 0.35
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.1

set_routing_layers -signal Metal1-Metal5 -clock Metal2-Metal5
