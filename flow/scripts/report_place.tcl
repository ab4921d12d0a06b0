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

# Unit boxes against their regions
source $::env(FLOW_SCRIPTS)/regions.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns { value } {
  return [expr { $value / double($::dbu) }]
}
foreach {name units boxes} [unit_regions] {
  foreach unit $units {
    set inside 0
    set count 0
    set lx Inf
    set ly Inf
    set ux -Inf
    set uy -Inf
    foreach inst [$block getInsts] {
      if { ![string match "$unit/*" [$inst getName]] || [[$inst getMaster] isBlock] } continue
      lassign [$inst getLocation] x y
      set x [microns $x]
      set y [microns $y]
      incr count
      set lx [expr { min($lx, $x) }]
      set ly [expr { min($ly, $y) }]
      set ux [expr { max($ux, $x) }]
      set uy [expr { max($uy, $y) }]
      foreach box $boxes {
        lassign $box box_lx box_ly box_ux box_uy
        if { $x >= $box_lx && $x <= $box_ux && $y >= $box_ly && $y <= $box_uy } {
          incr inside
          break
        }
      }
    }
    puts [format "place: unit %-16s %6d cells, box (%4.0f %4.0f) to (%4.0f %4.0f) um, %5.1f%% in %s" \
      $unit $count $lx $ly $ux $uy [expr { 100.0 * $inside / max($count, 1) }] $name]
  }
}

# Place of an instance or port, in um
proc place_of { pin } {
  if { [$pin is_top_level_port] } {
    set box [[[ord::get_db_block] findBTerm [get_full_name $pin]] getBBox]
  } else {
    set box [[sta::sta_to_db_inst [$pin instance]] getBBox]
  }
  return [list [microns [expr { ([$box xMin] + [$box xMax]) / 2 }]] [microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]]
}

# Port paths: worst slack of each bus and the distance from its pins to the registers at the far end
set buses {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if { $name in {core_clk ring_clk} } continue
  if { [get_property $port direction] eq "input" } {
    set ends [find_timing_paths -from $port -path_delay max -scenes slow -group_path_count 1]
  } else {
    set ends [find_timing_paths -to $port -path_delay max -scenes slow -group_path_count 1]
  }
  if { [llength $ends] == 0 } continue
  set end [lindex $ends 0]
  lassign [place_of [get_property $end startpoint]] from_x from_y
  lassign [place_of [get_property $end endpoint]] to_x to_y
  set distance [expr { abs($to_x - $from_x) + abs($to_y - $from_y) }]
  set slack [sta::time_sta_ui [$end slack]]
  set bus [regsub {\[[0-9]+\]$} $name ""]
  if { ![dict exists $buses $bus] } {
    dict set buses $bus [list Inf 0.0 0 0]
  }
  lassign [dict get $buses $bus] worst farthest count over
  dict set buses $bus [list [expr { min($worst, $slack) }] [expr { max($farthest, $distance) }] \
    [incr count] [expr { $over + ($distance > 1000) }]]
}
set far_ports 0
dict for {bus figures} $buses {
  lassign $figures worst farthest count over
  puts [format "place: port %-18s %2d pins, worst slack %7.3f ns, farthest register %5.0f um, %2d beyond 1 mm" \
    $bus $count $worst $farthest $over]
  incr far_ports $over
}

# Memory read paths, from each macro's read data to the register that takes it
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } continue
  foreach port {dout0 dout1} {
    set pins [get_pins -quiet "[$inst getName]/${port}*"]
    if { [llength $pins] == 0 } continue
    set ends [find_timing_paths -through $pins -path_delay max -scenes slow -group_path_count 1]
    if { [llength $ends] == 0 } continue
    set end [lindex $ends 0]
    lassign [place_of [get_property $end endpoint]] to_x to_y
    set box [$inst getBBox]
    puts [format "place: read %-22s worst slack %7.3f ns to %s at (%.0f %.0f) um" "[$inst getName]/$port" \
      [sta::time_sta_ui [$end slack]] [get_full_name [get_property $end endpoint]] $to_x $to_y]
  }
}

puts [format "place: slow corner WNS %.3f ns (%.1f%% of the period), TNS %.1f ns" \
  [sta::time_sta_ui $wns] [expr { -100 * [sta::time_sta_ui $wns] / $period }] [sta::time_sta_ui $tns]]
puts [format "place: fast corner hold WNS %.3f ns, before the tree and hold repair" [sta::time_sta_ui $hold]]
puts "place: $far_ports port pins with their register beyond 1 mm"
puts "place: top 20 paths in $report"
