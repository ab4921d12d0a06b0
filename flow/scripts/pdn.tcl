# Power grid

# Join cell and SRAM supplies
add_global_connection -net VPWR -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net VGND -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
set_voltage_domain -name CORE -power VPWR -ground VGND

# Rails on met1
# Keep whole met5 straps as the supply pins, so that the hand-off abstract shows them to the top's
# router. The supply enters at their west and east ends.
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins

# Space met4 pairs evenly across the core
# The outer pairs stand about 15 um inside the core edges, in the strips beside the outer macros, whose
# row segments no other strap reaches. The pitch is the largest that divides the span under 140 um.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set core [[ord::get_db_block] getCoreArea]
set core_width [expr { ([$core xMax] - [$core xMin]) / double($dbu) }]
set met4_width 1.6
set met4_spacing 1.7
set met4_edge 15.0
set met4_span [expr { $core_width - 2 * $met4_edge - 2 * $met4_width - $met4_spacing }]
set met4_pitch [expr { floor(100.0 * $met4_span / ceil($met4_span / 140.0)) / 100.0 }]
puts "pdn: met4 pairs at a pitch of $met4_pitch um"
add_pdn_stripe -grid core -layer met4 -width $met4_width -spacing $met4_spacing \
  -pitch $met4_pitch -offset $met4_edge

# Straps on met5, out to the die edge
# The straps are 3.2 um wide so that each via4 onto an SRAM ring has two cuts. With one cut, the
# via where a strap first meets an outer SRAM, next to the feed, was at its current limit.
add_pdn_stripe -grid core -layer met5 -width 3.2 -pitch 27.2 -offset 13.6 -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# Drop the met5 straps onto the SRAMs' met4 supply pins
define_pdn_grid -name sram -voltage_domains CORE -macro -halo {2.0 2.0 2.0 2.0} -grid_over_boundary \
  -cells {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8}
add_pdn_connect -grid sram -layers {met4 met5}
