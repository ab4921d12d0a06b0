# Setup repair after placement

# Repair to the placement stage's margin, since wires are only estimated here
estimate_parasitics -placement
set ::env(SETUP_SLACK_MARGIN) $::env(SETUP_MARGIN_PLACE)
puts "place: repairing setup to a margin of $::env(SETUP_MARGIN_PLACE) ns"
repair_timing_helper -setup
report_worst_slack -max -digits 3
