# Floorplan and scan check

set failures 0

proc check { condition text } {
  global failures
  if { [uplevel 1 [list expr $condition]] } {
    puts "check_floorplan: pass  $text"
  } else {
    puts "check_floorplan: FAIL  $text"
    incr failures
  }
}

proc setting { name } {
  if { ![info exists ::env($name)] } {
    error "check_floorplan: the flow setting $name is missing"
  }
  return $::env($name)
}

proc microns { value } {
  return [expr { $value / double([[ord::get_db_block] getDbUnitsPerMicron]) }]
}

# Flow settings
check { [setting MAX_ROUTING_LAYER] eq "met4" } "signals route on met1 to met4 (MAX_ROUTING_LAYER [setting MAX_ROUTING_LAYER])"
check { [setting FLOORPLAN_UTILIZATION] == 44 } "starting utilization set to 44% ([setting FLOORPLAN_UTILIZATION])"
check { [setting FLOORPLAN_ASPECT] == 1.25 } "aspect set to 1.25 ([setting FLOORPLAN_ASPECT])"
check { [setting MACRO_CHANNEL] >= 60 } "channels set to at least 60 um ([setting MACRO_CHANNEL])"
check { [setting CORNERS] eq "slow fast" } "flow corners slow and fast ([setting CORNERS])"

read_db [setting CHECK_ODB]
set block [ord::get_db_block]

# Utilization of the floorplan, counted as sign-off counts it
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db [setting CHECK_FLOORPLAN_ODB]
set floorplan [[$floorplan_db getChip] getBlock]
set area 0.0
foreach inst [$floorplan getInsts] {
  set box [$inst getBBox]
  set area [expr { $area + [microns [$box getDX]] * [microns [$box getDY]] }]
}
set core [$floorplan getCoreArea]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set utilization [expr { 100 * $area / ($core_width * $core_height) }]
check { abs($utilization - 44) <= 0.5 } [format "floorplan utilization %.2f%% (cells, taps and macros over the core)" $utilization]
check { abs($core_width / $core_height - 1.25) <= 0.005 } [format "core %.1f x %.1f um, aspect %.3f" $core_width $core_height [expr { $core_width / $core_height }]]

set die [$block getDieArea]
set core [$block getCoreArea]
set middle [expr { ([$die xMin] + [$die xMax]) / 2 }]
set halo [expr { round([setting MACRO_HALO] * [$block getDbUnitsPerMicron]) }]

# Macro columns
set columns {
  west {u_pilot u_dl_hist0 u_dl_hist1 u_dl_coef}
  east {u_egress u_ul_hist0 u_ul_hist1 u_ul_coef}
}
set macros {}
dict for {side units} $columns {
  set previous_bottom [$core yMax]
  foreach unit $units {
    set found [lmap inst [$block getInsts] { expr { [[$inst getMaster] isBlock] && [string match "$unit/*" [$inst getName]] ? $inst : [continue] } }]
    if { [llength $found] != 1 } {
      check 0 "one macro in $unit (found [llength $found])"
      continue
    }
    set inst [lindex $found 0]
    lappend macros $inst
    set box [$inst getBBox]
    set center [expr { ([$box xMin] + [$box xMax]) / 2 }]
    check { ($side eq "west") == ($center < $middle) } "$unit stands in the $side column"
    set space [microns [expr { $previous_bottom - [$box yMax] }]]
    check { $space >= [setting MACRO_CHANNEL] } [format "%s has %.1f um above it, north to south" $unit $space]
    set previous_bottom [$box yMin]

    # Port 0 control pins face the arrays between the columns
    set pin [[$inst findITerm csb0] getBBox]
    set pin_x [expr { ([$pin xMin] + [$pin xMax]) / 2 }]
    check { ($side eq "west") == ($pin_x > $center) } "$unit faces its port 0 pins to the arrays ([$inst getOrient])"
    set outer [expr { $side eq "west" ? [$box xMin] - [$core xMin] : [$core xMax] - [$box xMax] }]
    check { [microns $outer] >= [setting MACRO_OUTER_GAP] } [format "%s stands %.1f um from the core edge" $unit [microns $outer]]
  }
  set space [microns [expr { $previous_bottom - [$core yMin] }]]
  check { $space >= [setting MACRO_CHANNEL] } [format "the %s column leaves %.1f um below it" $side $space]
}

# Keep-outs: a hard blockage over each macro and its halo, no legalized cell inside it
set covered 0
foreach macro $macros {
  set keep [$macro getBBox]
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if { ![$blockage isSoft] && [$box xMin] <= [$keep xMin] - $halo && [$box xMax] >= [$keep xMax] + $halo
         && [$box yMin] <= [$keep yMin] - $halo && [$box yMax] >= [$keep yMax] + $halo } {
      incr covered
      break
    }
  }
}
check { $covered == [llength $macros] } "a hard blockage covers each macro and its [setting MACRO_HALO] um halo ($covered of [llength $macros])"

# Global placement leaves cells unlegalized, so their places in the halos are judged only after legalization
if { [string match "*place_gp*" [setting CHECK_ODB]] } {
  puts "check_floorplan: not judged  cells inside the halos, since global placement has not legalized them"
} else {
  set intruders 0
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE" } continue
    set box [$inst getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    foreach macro $macros {
      set keep [$macro getBBox]
      if { $x > [$keep xMin] - $halo && $x < [$keep xMax] + $halo && $y > [$keep yMin] - $halo && $y < [$keep yMax] + $halo } {
        incr intruders
      }
    }
  }
  check { $intruders == 0 } "no cell inside a macro's [setting MACRO_HALO] um halo ($intruders found)"
}
set soft [llength [lmap blockage [$block getBlockages] { expr { [$blockage isSoft] ? $blockage : [continue] } }]]
check { $soft >= 6 } "soft blockages over the six channels ($soft found)"

# Pin sides
set wrong {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set pin [lindex [$bterm getBPins] 0]
  if { $pin eq "" } {
    lappend wrong "$name unplaced"
    continue
  }
  set box [$pin getBBox]
  set layer [[lindex [$pin getBoxes] 0] getTechLayer]
  if { [$box xMin] <= [$die xMin] } {
    set edge west
  } elseif { [$box xMax] >= [$die xMax] } {
    set edge east
  } elseif { [$box yMax] >= [$die yMax] } {
    set edge north
  } else {
    set edge south
  }
  switch -glob $name {
    VPWR - VGND { set wanted {west east}; set layers met5 }
    ifc_* { set wanted west; set layers {met2 met3 met4} }
    ul_s_axis_* - dl_m_axis_* { set wanted east; set layers {met2 met3 met4} }
    default { set wanted north; set layers {met2 met3 met4} }
  }
  if { $edge ni $wanted || [$layer getName] ni $layers } {
    lappend wrong "$name on the $edge edge in [$layer getName]"
  }
  if { $name eq "core_clk" } {
    set offset [microns [expr { abs(([$box xMin] + [$box xMax]) / 2 - $middle) }]]
    check { $offset <= 5 } [format "core_clk sits %.1f um from the middle of the north edge" $offset]
  }
}
check { [llength $wrong] == 0 } "pins on their edges and layers[expr { [llength $wrong] ? ": [lrange $wrong 0 9]" : "" }]"

# Signal routing stays on met4 and below
set high 0
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL" } continue
  foreach shape [[$net getWire] getShapes] {
    if { [$shape isVia] } continue
    if { [[$shape getTechLayer] getRoutingLevel] > 4 } {
      incr high
    }
  }
}
check { $high == 0 } "no signal wire above met4 ($high found)"

# Scan chains: trace each from its scan_in port to its scan_out port
proc clock_root { inst } {
  set net [[$inst findITerm CLK] getNet]
  for { set depth 0 } { $depth < 64 } { incr depth } {
    if { [llength [$net getBTerms]] } {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq {} } {
      return ""
    }
    set input [$driver findITerm A]
    if { $input eq "NULL" } {
      set input [$driver findITerm CLK]
    }
    set net [$input getNet]
  }
  return ""
}

# Follow buffers from a net to the next scan input, or to the chain's scan_out port
proc scan_successors { net chain } {
  set found {}
  set seen {}
  set frontier [list $net]
  while { [llength $frontier] } {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    if { $net eq "NULL" || [dict exists $seen $net] } continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if { [$bterm getName] eq "scan_out\[$chain\]" } {
        lappend found port
      }
    }
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if { $pin eq "SCD" } {
        lappend found $inst
      } elseif { $pin eq "A" && [string match sky130_fd_sc_hd__*buf_* [[$inst getMaster] getName]] } {
        lappend frontier [[$inst findITerm X] getNet]
      }
    }
  }
  return $found
}

set chained {}
for { set chain 0 } { $chain < 17 } { incr chain } {
  set wanted [expr { $chain < 16 ? "core_clk" : "ring_clk" }]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops 0
  set domains {}
  set ended 0
  while { $flops <= [llength [$block getInsts]] } {
    set next [scan_successors $net $chain]
    if { $next eq "port" } {
      set ended 1
      break
    }
    if { [llength $next] != 1 || $next eq "port" } break
    incr flops
    lappend chained [$next getName]
    dict incr domains [clock_root $next]
    set net [[$next findITerm Q] getNet]
  }
  check { $ended && [dict keys $domains] eq $wanted } "chain $chain runs scan_in to scan_out through $flops flip-flops, by clock: $domains"
}
set scan_flops [lmap inst [$block getInsts] { expr { [string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]] ? [$inst getName] : [continue] } }]
set unchained [expr { [llength $scan_flops] - [llength [lsort -unique $chained]] }]
check { $unchained == 0 && [llength $chained] == [llength [lsort -unique $chained]] } \
  "every scan flip-flop on exactly one chain ([llength $scan_flops] flip-flops, $unchained left out)"
set plain [llength [lmap inst [$block getInsts] { expr { [string match sky130_fd_sc_hd__df* [[$inst getMaster] getName]] ? $inst : [continue] } }]]
check { $plain == 0 } "no flip-flop without scan ($plain found)"

if { $failures } {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: all checks passed"
