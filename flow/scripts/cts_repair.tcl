# Timing repair once the clock tree is built

# Buffer clock ports that run far to their tree's root
source [file join [file dirname [info script]] clock_port_buffers.tcl]

# The flow has dropped its SDC by now. Read the project's again with the tree built, so that the
# port budgets count from the registers' mean clock arrival through the tree and port buffers.
set ::clock_tree_built 1
source $::env(SENLIS_SDC)
estimate_parasitics -placement

# Buffer the SRAMs' read data
set start [clock seconds]
source [file join [file dirname [info script]] sram_read_buffers.tcl]
puts "cts: SRAM read buffers took [expr { [clock seconds] - $start }] seconds"
estimate_parasitics -placement

# Slew and capacitance first: the tree moved clock gates away from their enable drivers, and in
# run base 6,986 pins broke the 0.5 ns slew limit at sign-off with no repair after placement
set ::env(SLEW_MARGIN) $::env(SLEW_MARGIN_CTS)
set ::env(CAP_MARGIN) $::env(CAP_MARGIN_CTS)
puts "cts: repairing slew and capacitance to margins of $::env(SLEW_MARGIN)% and $::env(CAP_MARGIN)%"
repair_design_helper

set ::env(SETUP_SLACK_MARGIN) $::env(SETUP_MARGIN_CTS)
puts "cts: repairing setup to a margin of $::env(SETUP_MARGIN_CTS) ns and hold to $::env(HOLD_SLACK_MARGIN) ns"
repair_timing_helper
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts [format "cts: setup WNS %.3f ns after legalization" [sta::time_sta_ui [sta::worst_slack_cmd max]]]

# Remove buffer chains left by setup repair, then repair again
source [file join [file dirname [info script]] buffer_chains.tcl]

# Repair slew again, since removing buffers leaves long wires behind
# In run clean_588489a, 100 pins were over 0.5 ns on this stage's own estimate once the chains
# and setup repair's unbuffering had run.
puts "cts: repairing slew and capacitance after the timing repair"
repair_design_helper
source [file join [file dirname [info script]] constant_nets.tcl]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts [format "cts: %d slew and %d capacitance misses" [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]

puts [format "cts: setup WNS %.3f ns, TNS %.1f ns; hold WNS %.3f ns" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]]]
