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

# Set the layers and their adjustments, which the ECO's incremental route shares
source $::env(FLOW_SCRIPTS)/grt_layers.tcl

# Repair after global routing to this stage's margin
set ::env(SETUP_SLACK_MARGIN) $::env(SETUP_MARGIN_GRT)
