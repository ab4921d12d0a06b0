# After global routing: antenna repair

# The SRAMs' run-time LEF copies give each input pin a gate area, so nets into them are judged too
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_post.log

# Write the guides again with the diodes' nets, for the ECO's incremental route
write_guides $::env(RESULTS_DIR)/route.guide

# Report timing on the global routes
estimate_parasitics -global_routing
puts [format "grt: setup WNS %.3f ns, TNS %.1f ns; hold WNS %.3f ns" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]]]
