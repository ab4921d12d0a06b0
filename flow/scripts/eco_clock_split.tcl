# Split the clock runs whose flop clock pins are over the clock slew limit
#
# Sourced by the ECO after eco_clock.tcl, whose trace (eco_clock_cell, eco_clock_sink) and limits
# (clock_slew_scene, clock_slew_aim) it reads. The tree stage cuts each run by count (at most
# FISHBONE_GROUP sinks) and by span (FISHBONE_SPAN along the rib), not by the slew at its far end,
# and the run drivers are clkbuf_16 already, so no sizing brings a long, crowded run under the
# limit. Each run with a sink over the limit on the extraction is cut in two along the longer side
# of its sinks' box. The far half gets a driver of its own, of the run driver's master, fed from
# the net that feeds the run driver, and each driver moves to the centre of its half. Both halves
# keep two stages below the rib, like every other run.

proc eco_clock_split_point { iterm } {
  set box [$iterm getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc eco_clock_split_centre { points } {
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 1]
    incr y [lindex $point 2]
  }
  return [list [expr { $x / [llength $points] }] [expr { $y / [llength $points] }]]
}

# Place a driver at a point, as the legalizer's start; the ECO's detailed placement then puts it on a site
proc eco_clock_split_place { inst centre } {
  set master [$inst getMaster]
  lassign $centre x y
  # The tree stage leaves its drivers FIRM, which would refuse the move
  $inst setPlacementStatus PLACED
  $inst setLocation [expr { $x - [$master getWidth] / 2 }] [expr { $y - [$master getHeight] / 2 }]
}

proc eco_clock_split {} {
  global eco_clock_cell eco_clock_sink clock_slew_scene clock_slew_aim
  set block [ord::get_db_block]
  set least [eco_clock_setting ECO_CLOCK_SPLIT_LEAST 4]
  set split {}
  foreach name [lsort -dictionary [array names eco_clock_cell]] {
    set entry $eco_clock_cell($name)
    if { [dict get $entry role] ne "run" } continue
    set sinks [dict get $entry sinks]
    set over 0
    set worst 0.0
    foreach sink $sinks {
      if { [lindex $eco_clock_sink($sink) 2] ne "register" } continue
      set slew [eco_clock_slew [sta::find_pin $sink] $clock_slew_scene]
      set worst [expr { max($worst, $slew) }]
      if { $slew > $clock_slew_aim } {
        incr over
      }
    }
    if { !$over } continue
    if { [llength $sinks] < $least } {
      puts [format "eco_clock_split: %s has %d sinks over %.3f ns at %s, but only %d sinks in all; left as it is" \
        $name $over $clock_slew_aim $clock_slew_scene [llength $sinks]]
      continue
    }

    # Cut the sinks at the median along the longer side of their box
    set points {}
    foreach sink $sinks {
      set iterm [sta::sta_to_db_pin [sta::find_pin $sink]]
      lappend points [list $iterm {*}[eco_clock_split_point $iterm]]
    }
    set xs [lmap point $points { lindex $point 1 }]
    set ys [lmap point $points { lindex $point 2 }]
    set axis [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
      > [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2 }]
    set sorted [lsort -integer -index $axis $points]
    set half [expr { [llength $sorted] / 2 }]
    set near [lrange $sorted 0 [expr { $half - 1 }]]
    set far [lrange $sorted $half end]

    # A new driver for the far half, on the run driver's input net
    set inst [dict get $entry inst]
    set input_net [[$inst findITerm A] getNet]
    # A run cut in an earlier round keeps its name, so a later cut takes a numbered one
    set new_name "[string range $name 0 end-4]_split_run"
    set index 1
    while { [$block findInst $new_name] ne "NULL" || [$block findNet ${new_name}_out] ne "NULL" } {
      set new_name "[string range $name 0 end-4]_split[incr index]_run"
    }
    set new [odb::dbInst_create $block [$inst getMaster] $new_name]
    set new_net [odb::dbNet_create $block ${new_name}_out]
    if { $new_net eq "NULL" } {
      error "eco_clock_split: net ${new_name}_out exists already"
    }
    $new_net setSigType CLOCK
    [$new findITerm A] connect $input_net
    [$new findITerm X] connect $new_net
    foreach point $far {
      set iterm [lindex $point 0]
      $iterm disconnect
      $iterm connect $new_net
    }
    eco_clock_split_place $inst [eco_clock_split_centre $near]
    eco_clock_split_place $new [eco_clock_split_centre $far]
    lappend split $name
    puts [format "eco_clock_split: %s: %d sinks, %d over %.3f ns at %s (worst %.3f ns), cut along %s into %d and %d, new driver %s" \
      $name [llength $sinks] $over $clock_slew_aim $clock_slew_scene $worst [expr { $axis == 1 ? "x" : "y" }] \
      [llength $near] [llength $far] $new_name]
  }
  puts "eco_clock_split: [llength $split] runs cut in two"
  return $split
}

eco_clock_split
