# Senlis-IFMUX synthesis

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)
set top $::env(DESIGN_NAME)

# Replay the memory passes in a Yosys process of its own
# Running any extra Yosys command here, even a select of the memories, changes the gates that ABC
# picks later, so the lane numbers of the narrowed memories come from the replay's log instead.
source $::env(FLOW_SCRIPTS)/memory_lanes.tcl
set memory_shapes [memory_shapes $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil]

# The replay, in the background; keep its passes those of the synthesis below
set memory_log $::env(OBJECTS_DIR)/synth_memory_replay.log
set channel [open $::env(OBJECTS_DIR)/synth_memory_replay.ys w]
puts $channel [join [list \
  "read_rtlil $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil" \
  "hierarchy -check -top $top" \
  "synth -run :fine" \
  "keep_hierarchy" \
  "synth -flatten -run coarse:fine $::env(SYNTH_ARGS)" \
  "opt -fast -full" \
  "memory_map"] \n]
close $channel
set memory_replay [open [list | [expr { [info exists ::env(YOSYS_EXE)] ? $::env(YOSYS_EXE) : "yosys" }] -q \
  -l $memory_log -s $::env(OBJECTS_DIR)/synth_memory_replay.ys >& $::env(OBJECTS_DIR)/synth_memory_replay.out] w]

# Map for the slow corner
set liberty_args {}
foreach lib $::env(SYNTH_LIB_FILES) {
  lappend liberty_args -liberty $lib
}
set dont_use_args {}
foreach cell $::env(DONT_USE_CELLS) {
  lappend dont_use_args -dont_use $cell
}

# Keep every module, so that units keep their names
synth -run :fine
keep_hierarchy
synth -flatten -run coarse:fine {*}$::env(SYNTH_ARGS)
synth -top $top -run fine: {*}$::env(SYNTH_ARGS)

chformal -remove
delete t:\$print
opt -purge

if { [env_var_exists_and_non_empty ADDER_MAP_FILE] } {
  extract_fa
  techmap -map $::env(ADDER_MAP_FILE)
  techmap
  opt -fast -purge
}
techmap -map $::env(LATCH_MAP_FILE)

# Find the modules that a coarse gate clocks, with everything below them
proc selected_modules { selection } {
  return [lsort -unique [tee -q -s result.string select -list-mod {*}$selection]]
}

proc modules_below { modules } {
  set found $modules
  set frontier $modules
  while { [llength $frontier] } {
    set next {}
    foreach module $frontier {
      foreach child [selected_modules [list $module/* %M]] {
        if { $child ni $found } {
          lappend found $child
          lappend next $child
        }
      }
    }
    set frontier $next
  }
  return $found
}

# The front end names each instance's module after it, as in clock_gate$senlis_ifmux.u_gate_lms.
set gates [list $top/t:clock_gate $top/t:clock_gate\$* %u]
set gated_instances [list {*}$gates %x:+\[gclk\] {*}$gates %d %x {*}$gates %d]
set coarse [modules_below [selected_modules [list {*}$gated_instances %M]]]
set free_instances [list $top/* {*}$gated_instances %d {*}$gates %d]
set free [modules_below [list $top {*}[selected_modules [list {*}$free_instances %M]]]]
set shared [lmap module $free { expr { $module in $coarse ? $module : [continue] } }]
if { [llength $shared] } {
  puts "Modules under both a coarse gate and a free clock get no register gate: $shared"
}
set fine [lmap module $free { expr { $module in $coarse ? [continue] : $module } }]
puts "Coarse-gated modules: $coarse"
puts "Register-gated modules: $fine"

# Gate registers that no coarse gate drives
# Tie the test enable low here; scan insertion joins it to test_mode.
clockgate -pos sky130_fd_sc_hd__sdlclkp_4 GATE:CLK:GCLK -tie_lo SCE -min_net_size 4 {*}$fine

# Name flip-flops after their registers
splitnets
yosys rename -wire t:*DFF*

dfflibmap {*}$liberty_args {*}$dont_use_args
opt
setundef -zero

# Map without delay cells, which hold repair places later
abc -script $abc_script {*}$liberty_args {*}$dont_use_args \
  -dont_use sky130_fd_sc_hd__dlygate* -dont_use sky130_fd_sc_hd__dlymetal* \
  -constr $::env(OBJECTS_DIR)/abc.constr -D $::env(ABC_CLOCK_PERIOD_IN_PS)

splitnets
opt_clean -purge
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# Number the flip-flops of narrowed memories as the RTL does
# opt_mem drops the always-zero bit 0 of each product_carry word and renumbers the bits above it,
# and the rtl check pairs registers by name.
close $memory_replay
set lane_report [rename_memory_lanes $memory_shapes [memory_lanes $memory_shapes $memory_log] [mapped_shapes $memory_log]]
set channel [open $::env(REPORTS_DIR)/synth_memory_lanes.txt w]
puts $channel [join $lane_report \n]
close $channel

# Report and write
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$liberty_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
