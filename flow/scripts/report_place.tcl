# Placement timing at the slow corner

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb

# Read the constraints as mode func reads them, test controls held
unset -nocomplain ::env(TEST_PINS_FREE)
read_sdc $::env(SDC_FILE)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/3_place_timing.rpt
set period 13.02
set wns [sta::worst_slack_cmd max]
set tns [sta::total_negative_slack_cmd max]
set hold [sta::worst_slack_cmd min]

# Report the 20 worst endpoints over all path groups
set ends [find_timing_paths -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -sort_by_slack]
set worst [lrange [lsort -real -index 0 [lmap end $ends { list [sta::time_sta_ui [$end slack]] $end }]] 0 19]
sta::redirect_file_begin $report
foreach entry $worst {
  sta::report_path_end [lindex $entry 1]
}
sta::redirect_file_end
set summary [open $report a]
puts $summary "\nSlack   Endpoint"
foreach entry $worst {
  puts $summary [format "%7.3f %s" [lindex $entry 0] [get_full_name [[lindex $entry 1] pin]]]
}
close $summary

puts [format "place: slow corner WNS %.3f ns (%.1f%% of the period), TNS %.1f ns" \
  [sta::time_sta_ui $wns] [expr { -100 * [sta::time_sta_ui $wns] / $period }] [sta::time_sta_ui $tns]]
puts [format "place: fast corner hold WNS %.3f ns, before the tree and hold repair" [sta::time_sta_ui $hold]]
puts "place: top 20 paths in $report"
