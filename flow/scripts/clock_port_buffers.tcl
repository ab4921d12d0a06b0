# Clock port buffers after the tree

# The tree builder places a clock's root buffer at the centre of its sinks, which for ring_clk
# is about 1.4 mm from its pin; the port's driving cell then sees the whole wire (379 fF and
# 2.9 ns of slew at sign-off in run base). Each clock port whose net runs further than
# CLOCK_PORT_REACH um gets a chain of clock buffers from the pin towards its loads, one every
# CLOCK_PORT_REACH um. detailed_placement legalizes them afterwards.

proc clock_port_setting { name default } {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  return $default
}

proc clock_port_buffers { port_names } {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set reach [expr { [clock_port_setting CLOCK_PORT_REACH 500] * $dbu }]
  set master_name [clock_port_setting CLOCK_PORT_BUFFER sky130_fd_sc_hd__clkbuf_16]
  set master [[ord::get_db] findMaster $master_name]
  if { $master eq "NULL" } {
    error "clock_port_buffers: no cell $master_name"
  }
  set core [$block getCoreArea]
  foreach name $port_names {
    set port [$block findBTerm $name]
    if { $port eq "NULL" || [$port getNet] eq "NULL" } {
      error "clock_port_buffers: no port $name with a net"
    }
    set net [$port getNet]
    set loads [$net getITerms]
    if { [llength $loads] == 0 } {
      error "clock_port_buffers: $name drives nothing"
    }
    set box [$port getBBox]
    set pin_x [expr { ([$box xMin] + [$box xMax]) / 2.0 }]
    set pin_y [expr { ([$box yMin] + [$box yMax]) / 2.0 }]
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $loads {
      set inst_box [[$iterm getInst] getBBox]
      set sum_x [expr { $sum_x + ([$inst_box xMin] + [$inst_box xMax]) / 2.0 }]
      set sum_y [expr { $sum_y + ([$inst_box yMin] + [$inst_box yMax]) / 2.0 }]
    }
    set load_x [expr { $sum_x / [llength $loads] }]
    set load_y [expr { $sum_y / [llength $loads] }]
    set distance [expr { abs($load_x - $pin_x) + abs($load_y - $pin_y) }]
    if { $distance <= $reach } {
      puts [format "clock_port_buffers: %s reaches its loads in %.0f um, no buffer" $name [expr { $distance / $dbu }]]
      continue
    }

    # Buffers at the pin, kept inside the core, then every reach along the line to the loads
    set count [expr { int(ceil($distance / $reach)) }]
    set driven $net
    set chain {}
    for { set index 0 } { $index < $count } { incr index } {
      set share [expr { double($index) / $count }]
      set x [expr { $pin_x + $share * ($load_x - $pin_x) }]
      set y [expr { $pin_y + $share * ($load_y - $pin_y) }]
      set x [expr { round(max([$core xMin], min([$core xMax] - [$master getWidth], $x))) }]
      set y [expr { round(max([$core yMin], min([$core yMax] - [$master getHeight], $y))) }]
      set inst [odb::dbInst_create $block $master clkport_${name}_$index]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      set out [odb::dbNet_create $block clkport_${name}_${index}_out]
      $out setSigType CLOCK
      [$inst findITerm A] connect $driven
      [$inst findITerm X] connect $out
      set driven $out
      lappend chain [$inst getName]
    }
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $driven
    }
    puts [format "clock_port_buffers: %s runs %.0f um to %d loads; %d buffers: %s" \
      $name [expr { $distance / $dbu }] [llength $loads] $count [join $chain]]
  }
  global_connect
}

clock_port_buffers [clock_port_setting CLOCK_PORT_NAMES "core_clk ring_clk"]
