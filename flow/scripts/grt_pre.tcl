# Before global routing

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Take the tree's non-default rules off the clock nets, which stopped the antenna repair's
# rerouting with a heap underflow (GRT-0183) on a clock net
set ndr_nets 0
foreach net [[ord::get_db_block] getNets] {
  if { [$net getNonDefaultRule] ne "NULL" } {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
puts "grt: non-default rules taken off $ndr_nets nets"

source $::env(FLOW_SCRIPTS)/scan_gates.tcl

# Route clock nets on met3 and met4, whose resistance the tree was built and balanced for
set_routing_layers -signal met1-met4 -clock met3-met4

# Leave room on the lower layers, where the cells' pins crowd the tracks
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1

# Repair after global routing to this stage's margin
set ::env(SETUP_SLACK_MARGIN) $::env(SETUP_MARGIN_GRT)
