# Timing ECO on the routed database

foreach name {ECO_ODB ECO_GUIDES ECO_OUT ECO_SPEF_SLOW ECO_SPEF_FAST SENLIS_SDC} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    error "eco: $name is not set"
  }
}
foreach file [list $::env(ECO_ODB) $::env(ECO_GUIDES) $::env(ECO_SPEF_SLOW) $::env(ECO_SPEF_FAST)] {
  if { ![file readable $file] } {
    error "eco: cannot read $file"
  }
}
set setup_margin [expr { [info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0.05 }]
set hold_margin [expr { [info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 0.05 }]

proc eco_report { stage } {
  set slew [sta::max_slew_violation_count]
  set capacitance [sta::max_capacitance_violation_count]
  puts [format "eco: %s: setup WNS %.3f ns, TNS %.1f ns, hold WNS %.3f ns, TNS %.1f ns, %d slew and %d capacitance misses" \
    $stage [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]] \
    $slew $capacitance]
}

# Load the routed block with its extracted parasitics
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set_thread_count $::env(NUM_CORES)
puts "eco: reading $::env(ECO_ODB)"
read_db $::env(ECO_ODB)
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built 1
source $::env(SENLIS_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)
eco_report extracted

# Record every cell's master and place
set block [ord::get_db_block]
array set before {}
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Load the flow's global routes, so that the incremental route takes only the changed nets
# Without them the router routes every net again from a saved database.
read_guides $::env(ECO_GUIDES)
source $::env(FLOW_SCRIPTS)/grt_layers.tcl

# Repair slew, capacitance, setup and hold on the extracted parasitics
remove_fillers
global_route -start_incremental
repair_design
eco_report "after slew repair"
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
eco_report "after setup repair"
repair_timing -hold -hold_margin $hold_margin -setup_margin 0.0
eco_report "after hold repair"

# Legalize new and resized cells around the locked rest
# Tie cells stay free, so that the legalizer can keep their padding from new neighbours.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [[$inst getMaster] getName] eq "sky130_fd_sc_hd__conb_1" } {
    continue
  }
  if { [info exists before($name)] && [$inst getPlacementStatus] eq "PLACED" \
       && $before($name) eq [list [[$inst getMaster] getName] {*}[$inst getLocation]] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Count the new, resized and moved cells
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![info exists before($name)] || $before($name) ne [list [[$inst getMaster] getName] {*}[$inst getLocation]] } {
    incr changed
  }
}

# Route the changed nets globally
global_route -end_incremental

# Clear every signal wire, so that the detailed router starts again from the guides
# With only the changed nets cleared, detailed routing stopped on DRT-1231 at a pin of a net that the
# ECO had not touched. Cleared before the incremental global route ended, that route had not finished
# after 20 minutes on one thread.
set cleared 0
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    continue
  }
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
    incr cleared
  }
}
puts "eco: $changed cells new, resized or moved; wires cleared on $cleared nets"

# Route every net from its guide
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args
if { [check_antennas] } {
  repair_antennas
  detailed_route {*}$route_args
  check_antennas
}

# Fill and connect the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(ECO_OUT)
puts "eco: wrote $::env(ECO_OUT)"
