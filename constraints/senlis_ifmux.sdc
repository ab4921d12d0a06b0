# Senlis-IFMUX constraints

# Mode: func (default) or shift
set mode func
if { [info exists ::MODE] } {
  set mode $::MODE
} elseif { [info exists ::env(MODE)] } {
  set mode $::env(MODE)
}
if { $mode ni {func shift} } {
  error "senlis_ifmux.sdc: unknown mode '$mode'"
}
puts "senlis_ifmux.sdc: mode $mode"

# Clocks
if { $mode eq "func" } {
  set core_period 13.02
  set ring_period 80.0
} else {
  set core_period 40.0
  set ring_period 40.0
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAMs by 10% instead, because their Liberty has only a typical corner.
set sram_cells [get_lib_cells */sky130_sram_*]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Test controls
# Hold test_mode and scan_en at 0 in func and at 1 in shift. The flow reads this file with
# TEST_PINS_FREE set, so that it times the scan paths of shift and the functional paths together.
if { ![info exists ::env(TEST_PINS_FREE)] } {
  set test_state [expr { $mode eq "shift" }]
  set_case_analysis $test_state [get_ports {test_mode scan_en}]
}

# Port drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]

# IF converter buses
set ifc_inputs [get_ports {ifc_dl_data[*] ifc_dl_valid}]
set ifc_outputs [get_ports {ifc_ul_data[*] ifc_ul_valid}]

# Carrier streams
set axis_inputs [get_ports {ul_s_axis_tdata[*] ul_s_axis_tdest[*] ul_s_axis_tvalid dl_m_axis_tready}]
set axis_outputs [get_ports {dl_m_axis_tdata[*] dl_m_axis_tdest[*] dl_m_axis_tvalid ul_s_axis_tready}]

# Register ring
set ring_inputs [get_ports {ring_in_data[*] ring_in_valid}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_valid}]

if { $mode eq "func" } {
  set_input_delay {*}$core -max 5.2 $ifc_inputs
  set_input_delay {*}$core -min 0.1 $ifc_inputs
  set_output_delay {*}$core -max 5.2 $ifc_outputs
  set_output_delay {*}$core -min 0.0 $ifc_outputs

  set_input_delay {*}$core -max 6.5 $axis_inputs
  set_input_delay {*}$core -min 0.1 $axis_inputs
  set_output_delay {*}$core -max 6.5 $axis_outputs
  set_output_delay {*}$core -min 0.0 $axis_outputs

  set_input_delay {*}$ring -max 40.0 $ring_inputs
  set_input_delay {*}$ring -min 0.1 $ring_inputs
  set_output_delay {*}$ring -max 40.0 $ring_outputs
  set_output_delay {*}$ring -min 0.0 $ring_outputs
} else {
  # Give every data port half of the shift period
  set shift_budget [expr { $core_period / 2 }]
  set_input_delay {*}$core -max $shift_budget [concat $ifc_inputs $axis_inputs]
  set_input_delay {*}$core -min 0.1 [concat $ifc_inputs $axis_inputs]
  set_output_delay {*}$core -max $shift_budget [concat $ifc_outputs $axis_outputs]
  set_output_delay {*}$core -min 0.0 [concat $ifc_outputs $axis_outputs]

  set_input_delay {*}$ring -max $shift_budget $ring_inputs
  set_input_delay {*}$ring -min 0.1 $ring_inputs
  set_output_delay {*}$ring -max $shift_budget $ring_outputs
  set_output_delay {*}$ring -min 0.0 $ring_outputs
}

# Scan ports, a fifth of the chain's clock period in either mode
set core_scan_inputs {}
set core_scan_outputs {}
for { set chain 0 } { $chain < 16 } { incr chain } {
  lappend core_scan_inputs "scan_in\[$chain\]"
  lappend core_scan_outputs "scan_out\[$chain\]"
}
set core_scan_inputs [get_ports $core_scan_inputs]
set core_scan_outputs [get_ports $core_scan_outputs]
set ring_scan_input [get_ports {scan_in[16]}]
set ring_scan_output [get_ports {scan_out[16]}]

set_input_delay {*}$core -max [expr { $core_period / 5 }] $core_scan_inputs
set_input_delay {*}$core -min 0.1 $core_scan_inputs
set_output_delay {*}$core -max [expr { $core_period / 5 }] $core_scan_outputs
set_output_delay {*}$core -min 0.0 $core_scan_outputs
set_input_delay {*}$ring -max [expr { $ring_period / 5 }] $ring_scan_input
set_input_delay {*}$ring -min 0.1 $ring_scan_input
set_output_delay {*}$ring -max [expr { $ring_period / 5 }] $ring_scan_output
set_output_delay {*}$ring -min 0.0 $ring_scan_output

# Resets
# Bound the reset inputs, which are asynchronous to both clocks, and drop their hold check.
# The bound covers the test-mode bypass, where a port reaches every register of its domain.
# The zero input delay on each reset's own clock only anchors the bound. It counts from the clock's
# edge, not from the registers' mean arrival, so that the tree's latency stays out of the bound.
set_input_delay -clock core_clk 0.0 [get_ports core_rst_n]
set_input_delay -clock ring_clk 0.0 [get_ports ring_rst_n]
set resets [get_ports {core_rst_n ring_rst_n}]
set_max_delay -ignore_clock_latency 10.0 -from $resets
set_false_path -hold -from $resets

# Clock domain crossing
# Bound the crossings between the asynchronous clocks to one core period and drop their hold
# check; the synchronizers and the held transfer registers make them safe.
set crossing_bound $core_period
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# SRAM address and control pins
# Limit slew over the whole design at 0.5 ns, which is how OpenSTA holds the SRAM address and
# control pins once the flow's copy of their Liberty drops its 40 ps limit; no cell meets that one.
set_max_transition 0.5 [current_design]
