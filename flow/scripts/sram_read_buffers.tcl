# Buffers at the SRAMs' read data

# Put a buffer beside every used read-data pin, just outside the macro's halo, so that the long
# wire to the consumer hangs on the buffer and not on the macro's 27.56 fF pin limit. The short net
# from the pin is set dont_touch: that keeps the buffer from being removed by the repairs, which
# may still resize it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set sram_buffer_cell sky130_fd_sc_hd__buf_4
set sram_buffer_offset [expr { ($::env(MACRO_HALO) + 2) * $dbu }]
set sram_buffers 0
set sram_buffered 0

foreach inst [$block getInsts] {
  if { ![string match sky130_sram_* [[$inst getMaster] getName]] } {
    continue
  }
  set box [$inst getBBox]
  set middle [expr { ([$box yMin] + [$box yMax]) / 2 }]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if { ![regexp {^dout[01]\[\d+\]$} $pin] } {
      continue
    }
    set net [$iterm getNet]
    if { $net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2 } {
      continue
    }
    if { [$net isDoNotTouch] } {
      incr sram_buffered
      continue
    }

    # Place it below a pin on the lower edge and above one on the upper edge
    set pin_box [$iterm getBBox]
    set x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
    if { [$pin_box yMin] < $middle } {
      set y [expr { [$box yMin] - $sram_buffer_offset }]
    } else {
      set y [expr { [$box yMax] + $sram_buffer_offset }]
    }
    insert_buffer -net [get_nets -of_objects [get_pins [$inst getName]/$pin]] -buffer_cell $sram_buffer_cell \
      -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]] -buffer_name sram_read
    [$iterm getNet] setDoNotTouch 1
    incr sram_buffers
  }
}
puts "sram: $sram_buffers read-data buffers inserted, $sram_buffered pins already buffered"
