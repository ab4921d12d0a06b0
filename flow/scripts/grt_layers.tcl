# Global routing layers

# Route clock nets on met3 and met4, whose resistance the tree was built and balanced for
set_routing_layers -signal met1-met4 -clock met3-met4

# Leave room on the lower layers, where the cells' pins crowd the tracks
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
