# Power grid on a placed database

read_db $::env(REGRID_IN)

# Remove the old grid and build the project's
source $::env(FLOW_SCRIPTS)/pdn.tcl
pdngen -ripup
pdngen

# Pin only the strap ends for a drop analysis fed there
if { [info exists ::env(REGRID_END_PINS)] && $::env(REGRID_END_PINS) } {
  source $::env(FLOW_SCRIPTS)/pdn_end_pins.tcl
}

# Report the shapes that the grid is made of
foreach name {VPWR VGND} {
  set counts [dict create]
  foreach wire [[[ord::get_db_block] findNet $name] getSWires] {
    foreach box [$wire getWires] {
      set layer [expr { [$box isVia] ? [[$box getBlockVia] getName] : [[$box getTechLayer] getName] }]
      dict incr counts $layer
    }
  }
  puts "regrid: $name $counts"
}

write_db $::env(REGRID_OUT)
puts "regrid: wrote $::env(REGRID_OUT)"
