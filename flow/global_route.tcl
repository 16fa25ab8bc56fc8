# metal1 holds the rails and the cell pins
set_global_routing_layer_adjustment Metal1 0.75

# Metal2 is kept lighter than the layers above, because pin access and the router's run time suffer
# most there. Heavier cuts (0.65 on Metal2, 0.5 on Metal3) left 1,367 tracks of overflow beside the
# stacks. With the clock gates' trees and enables, 0.35, 0.25, 0.15 and 0.1 left 104 tracks on 98
# edges between the stack of channels 2 and 3 and the event buffer, on the status and settings
# buses; these cuts left 4.
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.1
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.05

set_routing_layers -signal Metal1-Metal5 -clock Metal2-Metal5
