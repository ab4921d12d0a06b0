# After global routing: repair, then antenna repair

# Repair slew, capacitance and hold on the global routes, then route the changed nets again
set start [clock seconds]
estimate_parasitics -global_routing
puts [format "grt: before repair: %d slew and %d capacitance misses, hold WNS %.3f ns" \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
global_route -start_incremental
set ::env(SLEW_MARGIN) $::env(SLEW_MARGIN_GRT)
set ::env(CAP_MARGIN) $::env(CAP_MARGIN_GRT)
puts "grt: repairing slew and capacitance to margins of $::env(SLEW_MARGIN)% and $::env(CAP_MARGIN)%"
repair_design_helper
puts "grt: repairing hold to a margin of $::env(HOLD_SLACK_MARGIN_GRT) ns"
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN_GRT) -setup_margin 0 -verbose
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose
global_route -end_incremental
estimate_parasitics -global_routing
puts [format "grt: after repair: %d slew and %d capacitance misses, hold WNS %.3f ns; %d seconds" \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
  [expr { [clock seconds] - $start }]]

# Free the SRAM read-data stubs for the antenna repair, and hold them again after it
# With the stubs dont_touch, repair_antennas stopped on ODB-0373 when it put a diode on one.
set stubs {}
foreach net [[ord::get_db_block] getNets] {
  if { [$net isDoNotTouch] } {
    $net setDoNotTouch 0
    lappend stubs $net
  }
}

# The SRAMs' run-time LEF copies give each input pin a gate area, so nets into them are judged too
repair_antennas -iterations 5 -ratio_margin 30
foreach net $stubs {
  $net setDoNotTouch 1
}
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_post.log

# Write the guides again with the diodes' nets, for the ECO's incremental route
write_guides $::env(RESULTS_DIR)/route.guide

# Report timing on the global routes
estimate_parasitics -global_routing
puts [format "grt: setup WNS %.3f ns, TNS %.1f ns; hold WNS %.3f ns" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]]]
