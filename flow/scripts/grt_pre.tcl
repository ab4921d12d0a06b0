# Before global routing

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Leave room on the lower layers, where the cells' pins crowd the tracks
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1

# Repair after global routing to this stage's margin
set ::env(SETUP_SLACK_MARGIN) $::env(SETUP_MARGIN_GRT)
