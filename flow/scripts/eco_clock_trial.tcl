# Clock balance trial on a routed database

foreach name {ECO_ODB ECO_SPEF_SLOW ECO_SPEF_FAST ECO_SPEF_TYPICAL SENLIS_SDC} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    error "eco_clock_trial: $name is not set"
  }
  if { $name ne "SENLIS_SDC" && ![file readable $::env($name)] } {
    error "eco_clock_trial: cannot read $::env($name)"
  }
}

proc hold_report { stage } {
  foreach scene {fast typical} {
    puts [format "eco_clock_trial: %s: hold WNS at %s %.3f ns" $stage $scene \
      [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] min]]]
  }
}

# Load the block as the ECO does, with the typical extraction as well
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set_thread_count $::env(NUM_CORES)
read_db $::env(ECO_ODB)
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built 1
source $::env(SENLIS_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)
read_spef -corner typical $::env(ECO_SPEF_TYPICAL)
hold_report "before"

# Repeat the backbone, pad and balance as the ECO's first round does, and report hold even when the
# balance misses its limits
set ::slew_procs_only 1
source $::env(FLOW_SCRIPTS)/eco_slew.tcl
set ::slew_procs_only 0
source $::env(FLOW_SCRIPTS)/eco_clock_repeat.tcl
set failed [catch { source $::env(FLOW_SCRIPTS)/eco_clock.tcl } message]
hold_report "after"
if { $failed } {
  puts "eco_clock_trial: FAIL $message"
  exit 1
}
puts "eco_clock_trial: PASS"
