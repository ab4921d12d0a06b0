# Engineering change on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

global_route -start_incremental
set touched {}

# Open the register-level clock gates with scan_en instead of test_mode
# The flow joined their test enables to test_mode, which opened them in functional test mode and
# changed what their registers hold there. scan_en opens them for shift only, and leaves their
# enables working in capture and in test mode, as the coarse gates' registers do.
proc buffer_tree { port } {
  set block [ord::get_db_block]
  set nets [list [[$block findBTerm $port] getNet]]
  for { set index 0 } { $index < [llength $nets] } { incr index } {
    foreach iterm [[lindex $nets $index] getITerms] {
      if { [$iterm isOutputSignal] } continue
      set inst [$iterm getInst]
      if { ![regexp {__(buf|bufbuf|clkbuf)_\d+$} [[$inst getMaster] getName]] } continue
      set output [[$inst findITerm X] getNet]
      if { $output ne "NULL" && $output ni $nets } {
        lappend nets $output
      }
    }
  }
  return $nets
}

# Collect the scan enables of the scan_en tree with their places
set scan_sinks {}
foreach net [buffer_tree scan_en] {
  foreach iterm [$net getITerms] {
    if { [[$iterm getMTerm] getName] eq "SCE" } {
      lappend scan_sinks [list {*}[center [$iterm getInst]] $net]
    }
  }
}
puts "eco: [llength $scan_sinks] scan enables on the scan_en tree"

# Move each gate's test enable to the scan_en net of the nearest scan flip-flop
set moved 0
foreach test_net [buffer_tree test_mode] {
  foreach iterm [$test_net getITerms] {
    set inst [$iterm getInst]
    if { ![string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]] } continue
    if { [string match u_gate_*/icg [$inst getName]] } continue
    lassign [center $inst] x y
    set best {}
    set best_distance {}
    foreach sink $scan_sinks {
      lassign $sink sink_x sink_y net
      set distance [expr { abs($sink_x - $x) + abs($sink_y - $y) }]
      if { $best_distance eq {} || $distance < $best_distance } {
        set best_distance $distance
        set best $net
      }
    }
    $iterm disconnect
    $iterm connect $best
    foreach net [list $best $test_net] {
      if { $net ni $touched } {
        lappend touched $net
      }
    }
    incr moved
  }
}
if { $moved == 0 } {
  error "eco: no register-level clock gate is on test_mode"
}
puts "eco: $moved register-level clock gates moved from test_mode to scan_en"

# Reroute what changed
foreach net $touched {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc_eco.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas_eco.log

orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
