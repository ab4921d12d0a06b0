# Drivers of constant nets

# Size up each driver whose net is held constant and breaks the slew limit. repair_design passes
# over such nets, but sign-off still checks their slew (u_nco_ul/_1534_, a buf_1 with ten loads,
# at 1.29 ns in run clean_588489a).
set constant_sized 0
foreach round {1 2 3} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set drivers {}
  foreach line [split $text "\n"] {
    if { ![string match "*(VIOLATED)*" $line] } {
      continue
    }
    set pin [get_pins -quiet [lindex $line 0]]
    if { $pin eq "" || [sta::pin_sim_logic_value $pin] ni {0 1} } {
      continue
    }
    foreach term [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      dict set drivers [get_full_name [get_cells -of_objects $term]] 1
    }
  }
  set resized 0
  foreach name [dict keys $drivers] {
    set cell [get_property [get_cells $name] ref_name]
    if { [regexp {^(sky130_fd_sc_hd__(?:buf|clkbuf|inv|clkinv))_\d+$} $cell -> family] \
         && $cell ne "${family}_8" } {
      replace_cell $name ${family}_8
      incr resized
    }
  }
  if { $resized == 0 } {
    break
  }
  incr constant_sized $resized
  estimate_parasitics -placement
}
puts "constant nets: $constant_sized drivers sized up"
