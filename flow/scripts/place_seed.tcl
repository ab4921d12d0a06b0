# Placement seed from the unit regions

source $::env(FLOW_SCRIPTS)/regions.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set started [clock seconds]

# Place without the regions first, which gives each unit its inner order
global_placement -skip_nesterov_place -force_center_initial_place -density [place_density_with_lb_addon] \
  -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
puts "seed: initial placement in [expr { [clock seconds] - $started }] s"

# Map each unit to its region's seed box
set box_of {}
foreach {name units boxes} [unit_regions] {
  dict set box_of $name [lmap value [lindex $boxes 0] { expr { round($value * $dbu) } }]
  foreach unit $units {
    dict set region_of $unit $name
  }
}

proc box_center { box } {
  lassign $box lx ly ux uy
  return [list [expr { ($lx + $ux) / 2 }] [expr { ($ly + $uy) / 2 }]]
}

proc movable { inst } {
  return [expr { ![[$inst getMaster] isBlock] && ![$inst isFixed] && [$inst getPlacementStatus] ne "NONE" }]
}

# Sort the movable cells into regions, crossings and the rest
set crossings [crossing_registers]
set members {}
set crossing_cells {}
set rest {}
foreach inst [$block getInsts] {
  if { ![movable $inst] } continue
  set name [$inst getName]
  set crossing ""
  foreach {pattern ends} $crossings {
    if { [string match $pattern $name] && [string match *DFF* $name] } {
      set crossing $ends
      break
    }
  }
  set unit [lindex [split $name /] 0]
  if { $crossing ne "" } {
    lappend crossing_cells [list $inst $crossing]
  } elseif { [string first / $name] > 0 && [dict exists $region_of $unit] } {
    dict lappend members [dict get $region_of $unit] $inst
  } else {
    lappend rest $inst
  }
}

# Return the 95th percentile of the distances from a mean
proc spread { values mean } {
  set distances [lsort -real [lmap value $values { expr { abs($value - $mean) } }]]
  return [expr { max([lindex $distances [expr { int(0.95 * ([llength $distances] - 1)) }]], 1.0) }]
}

# Move each region's cells into its seed box in their own order, shrunk to fit, so that no cells
# pile up on the box edge
dict for {name insts} $members {
  lassign [dict get $box_of $name] lx ly ux uy
  lassign [box_center [dict get $box_of $name]] center_x center_y
  set xs {}
  set ys {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set mean_x [expr { [tcl::mathop::+ {*}$xs] / double([llength $xs]) }]
  set mean_y [expr { [tcl::mathop::+ {*}$ys] / double([llength $ys]) }]
  set scale_x [expr { min(1.0, 0.45 * ($ux - $lx) / [spread $xs $mean_x]) }]
  set scale_y [expr { min(1.0, 0.45 * ($uy - $ly) / [spread $ys $mean_y]) }]
  foreach inst $insts x $xs y $ys {
    set x [expr { round($center_x + ($x - $mean_x) * $scale_x) }]
    set y [expr { round($center_y + ($y - $mean_y) * $scale_y) }]
    $inst setLocation [expr { min(max($x, $lx), $ux) }] [expr { min(max($y, $ly), $uy) }]
  }
  puts [format "seed: %-18s %6d cells moved by (%.0f %.0f) um, scaled %.2f by %.2f" $name [llength $insts] \
    [expr { ($center_x - $mean_x) / $dbu }] [expr { ($center_y - $mean_y) / $dbu }] $scale_x $scale_y]
}

# Find the register on a port's net, looking through one buffer
proc port_register { net direction } {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if { [string match sky130_fd_sc_hd__*df* $master] } {
      if { ($direction eq "INPUT" && $pin eq "D") || ($direction eq "OUTPUT" && $pin eq "Q") } {
        return $inst
      }
    } elseif { [string match sky130_fd_sc_hd__buf_* $master] } {
      set through [expr { $direction eq "INPUT" ? [[$inst findITerm X] getNet] : [[$inst findITerm A] getNet] }]
      if { $through ne "NULL" && $through ne $net } {
        return [port_register $through $direction]
      }
    }
  }
  return ""
}

# Hold each port's register just inside its pin, in four staggered columns, until repair.
# Holding whole units instead left their inner wiring unplaced, and legalization then moved
# their cells up to 225 um.
set die [$block getDieArea]
set held 0
set column 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { ![tcl::mathop::+ {*}[lmap pattern [anchored_ports] { string match $pattern $name }]] } continue
  set net [$bterm getNet]
  if { $net eq "NULL" } continue
  set register [port_register $net [$bterm getIoType]]
  if { $register eq "" } continue
  set box [$bterm getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set inward [expr { round((40 + 25 * ($column % 4)) * $dbu) }]
  if { $x <= [$die xMin] + $dbu } {
    set x [expr { $x + $inward }]
  } elseif { $x >= [$die xMax] - $dbu } {
    set x [expr { $x - $inward }]
  } else {
    set y [expr { $y - $inward }]
  }

  # Snap the register onto a row, in its orientation, so that its supply pins lie on the rails
  # Held off the rows, the registers broke the power grid check on the placed database.
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if { $y < [$row_box yMin] || $y >= [$row_box yMax] || $x < [$row_box xMin] || $x >= [$row_box xMax] } continue
    set site [[$row getSite] getWidth]
    set width [[$register getMaster] getWidth]
    set x [expr { [$row_box xMin] + $site * round(double($x - [$row_box xMin]) / $site) }]
    set x [expr { min($x, [$row_box xMax] - $width) }]
    set y [$row_box yMin]
    $register setOrient [$row getOrient]
    break
  }
  $register setPlacementStatus PLACED
  $register setLocation $x $y
  $register setPlacementStatus FIRM
  incr held
  incr column
}
puts "seed: $held port registers held beside their pins"

# Start the crossing registers halfway between the regions they join
foreach entry $crossing_cells {
  lassign $entry inst ends
  lassign [box_center [dict get $box_of [lindex $ends 0]]] from_x from_y
  lassign [box_center [dict get $box_of [lindex $ends 1]]] to_x to_y
  $inst setLocation [expr { ($from_x + $to_x) / 2 }] [expr { ($from_y + $to_y) / 2 }]
}
puts "seed: [llength $crossing_cells] crossing registers between their regions"

# Start every other cell at the mean of its neighbours, skipping the high-fanout nets
set placed 0
foreach inst $rest {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getITermCount] > 50 } continue
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if { $neighbour eq $inst } continue
      lassign [$neighbour getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if { $count } {
    $inst setLocation [expr { $sum_x / $count }] [expr { $sum_y / $count }]
    incr placed
  }
}
puts "seed: $placed of [llength $rest] cells outside the regions at their neighbours"

# Build the high-fanout trees on the seed
source $::env(FLOW_SCRIPTS)/fanout_trees.tcl

# Hold the branch nets, so that the buffer removal of timing-driven placement keeps the trees.
# The buffers themselves stay free, because repair must still be able to buffer in front of them.
set held 0
foreach inst [$block getInsts] {
  if { [string match *_tree_*_buffer [$inst getName]] } {
    [[$inst findITerm X] getNet] setDoNotTouch 1
    incr held
  }
}
puts "seed: $held tree buffers held, seed done in [expr { [clock seconds] - $started }] s"
