# metal1 holds the rails and the cell pins
set_global_routing_layer_adjustment Metal1 0.75

# Metal2 is kept lighter than the layers above, because pin access and the router's run time suffer
# most there. Heavier cuts (0.65 on Metal2, 0.5 on Metal3) left 1,367 tracks of overflow beside the
# stacks. With 0.3 on Metal3 and 0.15 on Metal5, the status buses between the channel band and the
# north band still overflowed by 197 tracks on edges that had free tracks.
set_global_routing_layer_adjustment Metal2 0.35
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.1

set_routing_layers -signal Metal1-Metal5 -clock Metal2-Metal5
