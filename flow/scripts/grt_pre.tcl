# Before global routing

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Take the tree builder's non-default rules off the clock nets, which stopped the antenna
# repair's rerouting with a heap underflow (GRT-0183) on a clock net. The fishbone's own rule
# (clock_backbone) stays on the trunk, spine and ribs, which must route as the tree was balanced.
set ndr_nets 0
set kept_nets 0
foreach net [[ord::get_db_block] getNets] {
  set rule [$net getNonDefaultRule]
  if { $rule eq "NULL" } {
    continue
  }
  if { [$rule getName] eq "clock_backbone" } {
    incr kept_nets
  } else {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
puts "grt: non-default rules taken off $ndr_nets nets, clock_backbone kept on $kept_nets"

source $::env(FLOW_SCRIPTS)/scan_gates.tcl

# Set the layers and their adjustments, which the ECO's incremental route shares
source $::env(FLOW_SCRIPTS)/grt_layers.tcl

# Repair after global routing to this stage's margin
set ::env(SETUP_SLACK_MARGIN) $::env(SETUP_MARGIN_GRT)
