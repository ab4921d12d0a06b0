# Macro columns, blockages and pins

# ORFS sources this file inside a procedure, so share its geometry as globals
global block dbu core_ly core_uy die_ux die_uy halo west_inner east_inner
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_lx [expr { [$core xMin] / double($dbu) }]
set core_ly [expr { [$core yMin] / double($dbu) }]
set core_ux [expr { [$core xMax] / double($dbu) }]
set core_uy [expr { [$core yMax] / double($dbu) }]
set die_ux [expr { [$die xMax] / double($dbu) }]
set die_uy [expr { [$die yMax] / double($dbu) }]

set halo $::env(MACRO_HALO)
set min_channel $::env(MACRO_CHANNEL)
set outer_gap $::env(MACRO_OUTER_GAP)

# Find a unit's memory macro by query
proc find_macro { unit } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] && [string match "$unit/*" [$inst getName]] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    error "floorplan: expected one macro in $unit, found [llength $found]"
  }
  return [lindex $found 0]
}

proc size_of { inst } {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr { [$master getWidth] / double($dbu) }] [expr { [$master getHeight] / double($dbu) }]]
}

# Downlink memories on the west, uplink memories on the east, north to south
set columns {
  west {u_pilot u_dl_hist0 u_dl_hist1 u_dl_coef}
  east {u_egress u_ul_hist0 u_ul_hist1 u_ul_coef}
}

# Share the height left by each column among its channels and the two end gaps
dict for {side units} $columns {
  set heights {}
  set widths {}
  foreach unit $units {
    lassign [size_of [find_macro $unit]] width height
    lappend heights $height
    lappend widths $width
  }
  set gap [expr { ($core_uy - $core_ly - [tcl::mathop::+ {*}$heights]) / ([llength $units] + 1) }]
  if { $gap < $min_channel } {
    error [format "floorplan: the %s column leaves %.1f um between macros, under %.1f um" $side $gap $min_channel]
  }

  # Align the inner faces, so that the arrays between the columns get a straight edge
  # Leave a micron for place_macro, which moves a macro onto the track grid
  set widest [tcl::mathfunc::max {*}$widths]
  if { $side eq "west" } {
    set inner [expr { ceil($core_lx + $outer_gap + $widest) + 1.0 }]
    set west_inner $inner
  } else {
    set inner [expr { floor($core_ux - $outer_gap - $widest) - 1.0 }]
    set east_inner $inner
  }

  set top $core_uy
  set previous_bottom $core_uy
  foreach unit $units width $widths height $heights {
    # Keep the top edge 0.8 um above a multiple of 6.9 um, which routes into the pins
    set top [expr { $top - $gap }]
    set top [expr { round(($top - 0.8) / 6.9) * 6.9 + 0.8 }]
    set bottom [expr { $top - $height }]
    if { $side eq "west" } {
      set x [expr { $inner - $width }]
      set orientation MY
    } else {
      set x $inner
      set orientation R0
    }
    set inst [find_macro $unit]

    # Mirror the west column, so that port 0 address and control pins face the arrays
    place_macro -macro_name [$inst getName] -location [list $x $bottom] -orientation $orientation
    set box [$inst getBBox]
    set space [expr { $previous_bottom - [$box yMax] / double($dbu) }]
    puts [format "floorplan: %-12s %-34s %s at (%.2f %.2f), %.1f um below the previous" $unit \
      [[$inst getMaster] getName] $orientation [expr { [$box xMin] / double($dbu) }] \
      [expr { [$box yMin] / double($dbu) }] $space]
    if { $space < $min_channel } {
      error [format "floorplan: %s stands %.1f um below the macro or edge above it" $unit $space]
    }

    # Block placement over the macro and its halo, since global placement does not see the cut rows
    odb::dbBlockage_create $block [expr { [$box xMin] - round($halo * $dbu) }] [expr { [$box yMin] - round($halo * $dbu) }] \
      [expr { [$box xMax] + round($halo * $dbu) }] [expr { [$box yMax] + round($halo * $dbu) }]

    # Keep the placer out of the channel, which carries both ports' wiring to the arrays
    if { $previous_bottom < $core_uy } {
      set channel_lx [expr { $side eq "west" ? $inner - $widest : $inner }]
      set channel_ux [expr { $channel_lx + $widest }]
      set blockage [odb::dbBlockage_create $block \
        [expr { round($channel_lx * $dbu) }] [expr { round(([$box yMax] / double($dbu) + $halo) * $dbu) }] \
        [expr { round($channel_ux * $dbu) }] [expr { round(($previous_bottom - $halo) * $dbu) }]]
      $blockage setSoft
    }
    set previous_bottom [expr { [$box yMin] / double($dbu) }]
    set top $bottom
  }
  if { $previous_bottom - $core_ly < $min_channel } {
    error [format "floorplan: the %s column leaves %.1f um below its last macro" $side [expr { $previous_bottom - $core_ly }]]
  }
}

# Place a list of pins along one edge, evenly over the given windows
proc place_edge { pins edge layer windows } {
  global die_ux die_uy
  set length 0.0
  foreach window $windows {
    set length [expr { $length + [lindex $window 1] - [lindex $window 0] }]
  }
  set step [expr { $length / [llength $pins] }]
  set position [expr { $step / 2 }]
  set window_index 0
  set window_start [lindex $windows 0 0]
  set window_end [lindex $windows 0 1]
  set offset 0.0
  foreach pin $pins {
    while { $position - $offset > $window_end - $window_start } {
      set offset [expr { $offset + $window_end - $window_start }]
      incr window_index
      set window_start [lindex $windows $window_index 0]
      set window_end [lindex $windows $window_index 1]
    }
    set along [expr { $window_start + $position - $offset }]
    switch $edge {
      west { place_pin -pin_name $pin -layer $layer -location [list 0 $along] -pin_size {0.8 0.3} -force_to_die_boundary }
      east { place_pin -pin_name $pin -layer $layer -location [list $die_ux $along] -pin_size {0.8 0.3} -force_to_die_boundary }
      north { place_pin -pin_name $pin -layer $layer -location [list $along $die_uy] -pin_size {0.14 0.8} -force_to_die_boundary }
    }
    set position [expr { $position + $step }]
  }
  puts "floorplan: [llength $pins] pins on the $edge edge"
}

# Find the ports of a group by pattern, bits in order
proc ports_matching { args } {
  set names {}
  foreach pattern $args {
    set group {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if { [string match $pattern [$bterm getName]] } {
        lappend group [$bterm getName]
      }
    }
    lappend names {*}[lsort -dictionary $group]
  }
  return $names
}

# Find a macro's bottom and top edges
proc macro_span { unit } {
  set box [[find_macro $unit] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr { [$box yMin] / double($dbu) }] [expr { [$box yMax] / double($dbu) }]]
}

# Unit regions, with the cell area each one holds
source $::env(FLOW_SCRIPTS)/regions.tcl
set regions [unit_regions]
foreach {name units boxes} $regions {
  set region_area 0.0
  foreach box $boxes {
    lassign $box lx ly ux uy
    set region_area [expr { $region_area + ($ux - $lx) * ($uy - $ly) }]
  }
  set cell_area 0.0
  foreach inst [$block getInsts] {
    if { [lindex [split [$inst getName] /] 0] ni $units } continue
    set master [$inst getMaster]
    set cell_area [expr { $cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
  }
  puts [format "floorplan: region %-18s %8.0f um2 for %8.0f um2 of cells (%.1f times), %s" \
    $name $region_area $cell_area [expr { $region_area / max($cell_area, 1.0) }] $units]
  if { $region_area < 2 * $cell_area } {
    error "floorplan: region $name holds less than twice its cell area"
  }
  if { $name eq "ring" } {
    set ring_east [lindex $boxes 0 2]
  }
}

# Composite buses on the west, the downlink's beside u_pilot and the uplink's below u_dl_coef
lassign [macro_span u_pilot] - pilot_top
lassign [macro_span u_dl_coef] coef_bottom -
set ifc_dl [ports_matching ifc_dl_valid ifc_dl_data*]
set ifc_ul [ports_matching ifc_ul_valid ifc_ul_data*]
place_edge [lreverse $ifc_dl] west $::env(PIN_LAYER_SIDES) [list [list [expr { $pilot_top + $halo }] [expr { $core_uy - $halo }]]]
place_edge [lreverse $ifc_ul] west $::env(PIN_LAYER_SIDES) [list [list [expr { $core_ly + $halo }] [expr { $coef_bottom - $halo }]]]

# Carrier streams on the east, the downlink's above u_egress and the uplink's beside u_ul_hist0
lassign [macro_span u_egress] - egress_top
lassign [macro_span u_ul_hist0] hist0_bottom hist0_top
set dl_axis [ports_matching dl_m_axis_tvalid dl_m_axis_tready dl_m_axis_tdest* dl_m_axis_tdata*]
set ul_axis [ports_matching ul_s_axis_tvalid ul_s_axis_tready ul_s_axis_tdest* ul_s_axis_tdata*]
place_edge [lreverse $dl_axis] east $::env(PIN_LAYER_SIDES) [list [list [expr { $egress_top + $halo }] [expr { $core_uy - $halo }]]]
place_edge [lreverse $ul_axis] east $::env(PIN_LAYER_SIDES) [list [list [expr { $hist0_bottom + $halo }] [expr { $hist0_top - $halo }]]]

# Clock in the middle of the north edge, test and reset west of it, the ring east of it over its region
set middle [expr { $die_ux / 2 }]
set north_left [ports_matching core_rst_n test_mode scan_en scan_in* scan_out*]
set north_right [ports_matching ring_clk ring_rst_n ring_in_valid ring_in_data* ring_out_valid ring_out_data*]
place_pin -pin_name core_clk -layer $::env(PIN_LAYER_NORTH) -location [list $middle $die_uy] -pin_size {0.14 0.8} -force_to_die_boundary
place_edge $north_left north $::env(PIN_LAYER_NORTH) [list [list [expr { $west_inner + $halo }] [expr { $middle - 20 }]]]
place_edge $north_right north $::env(PIN_LAYER_NORTH) [list [list [expr { $middle + 20 }] $ring_east]]

set unplaced [lmap bterm [$block getBTerms] { expr { [$bterm getFirstPinPlacementStatus] eq "NONE" ? [$bterm getName] : [continue] } }]
if { [llength $unplaced] } {
  error "floorplan: pins left unplaced: $unplaced"
}
