# Abstract LEF and netlist for the hand-off views

foreach name {VIEWS_ODB VIEWS_DIR DESIGN_NAME} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    error "views_layout: $name is not set"
  }
}
if { ![file readable $::env(VIEWS_ODB)] } {
  error "views_layout: cannot read $::env(VIEWS_ODB)"
}

puts "views_layout: reading $::env(VIEWS_ODB)"
read_db $::env(VIEWS_ODB)
set stem [file join $::env(VIEWS_DIR) $::env(DESIGN_NAME)]

# Cover every layer that the block uses with one obstruction
write_abstract_lef -bloat_occupied_layers $stem.lef

# Drop the obstruction on met5
# met5 holds only the grid's straps, which are the supply pins, so the top joins them there and
# can route between them.
set file [open $stem.lef]
set lines [split [read -nonewline $file] \n]
close $file
set kept {}
set obstruction 0
set dropping 0
set dropped 0
foreach line $lines {
  set words [regexp -all -inline {\S+} $line]
  if { [lindex $words 0] eq "OBS" } {
    set obstruction 1
  } elseif { $obstruction && [lindex $words 0] eq "END" } {
    set obstruction 0
    set dropping 0
  } elseif { $obstruction && [lindex $words 0] eq "LAYER" } {
    set dropping [expr { [lindex $words 1] eq "met5" }]
  }
  if { $dropping } {
    incr dropped
  } else {
    lappend kept $line
  }
}
set file [open $stem.lef w]
puts $file [join $kept \n]
close $file
puts "views_layout: wrote $stem.lef, $dropped lines of met5 obstruction dropped"

# Leave out the cells without a signal pin (taps, decaps, fill)
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signal 0
    foreach mterm [$master getMTerms] {
      if { [$mterm getSigType] ni {POWER GROUND} } {
        set signal 1
        break
      }
    }
    if { !$signal } {
      lappend physical [$master getName]
    }
  }
}
puts "views_layout: leaving [llength $physical] physical-only masters out of the netlist"
write_verilog -remove_cells $physical $stem.v
puts "views_layout: wrote $stem.v"

# Write the pin map: name, edge, layer and centre of every pin
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set file [open $stem.pins.csv w]
puts $file "pin,direction,edge,layer,x_um,y_um"
set pins 0
foreach bterm [[ord::get_db_block] getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr { ([$box xMin] + [$box xMax]) / 2.0 }]
      set y [expr { ([$box yMin] + [$box yMax]) / 2.0 }]
      set distances [list [expr { $x - [$die xMin] }] west [expr { [$die xMax] - $x }] east \
        [expr { $y - [$die yMin] }] south [expr { [$die yMax] - $y }] north]
      set edge [lindex [lsort -real -stride 2 -index 0 $distances] 1]
      puts $file [format "%s,%s,%s,%s,%.3f,%.3f" [$bterm getName] [string tolower [$bterm getIoType]] $edge \
        [[$box getTechLayer] getName] [expr { $x / $dbu }] [expr { $y / $dbu }]]
      incr pins
    }
  }
}
close $file
puts "views_layout: wrote $stem.pins.csv, $pins pin shapes"

# Write the power grid as built: width, count, first position and pitch of each net's shapes on each layer
set file [open $stem.grid.csv w]
puts $file "net,layer,direction,width_um,count,first_um,pitch_um"
foreach name {VPWR VGND} {
  array unset along
  array unset widths
  foreach swire [[[ord::get_db_block] findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] } continue
      set layer [[$box getTechLayer] getName]
      set width [expr { [$box xMax] - [$box xMin] }]
      set height [expr { [$box yMax] - [$box yMin] }]

      # Skip the pads of the via stacks, which are shapes of their own on met2 and met3
      if { max($width, $height) < 10 * $dbu } continue
      if { $height > $width } {
        set key "$layer vertical"
        lappend along($key) [expr { ([$box xMin] + [$box xMax]) / 2 }]
        set widths($key) $width
      } else {
        set key "$layer horizontal"
        lappend along($key) [expr { ([$box yMin] + [$box yMax]) / 2 }]
        set widths($key) $height
      }
    }
  }
  foreach key [lsort [array names along]] {
    set positions [lsort -integer -unique $along($key)]
    array unset steps
    set previous ""
    foreach position $positions {
      if { $previous ne "" } {
        incr steps([expr { $position - $previous }])
      }
      set previous $position
    }
    set pitch 0
    set most 0
    foreach step [array names steps] {
      if { $steps($step) > $most } {
        set most $steps($step)
        set pitch $step
      }
    }
    lassign $key layer direction
    puts $file [format "%s,%s,%s,%.2f,%d,%.2f,%.2f" $name $layer $direction [expr { $widths($key) / double($dbu) }] \
      [llength $positions] [expr { [lindex $positions 0] / double($dbu) }] [expr { $pitch / double($dbu) }]]
  }
}
close $file
puts "views_layout: wrote $stem.grid.csv"
