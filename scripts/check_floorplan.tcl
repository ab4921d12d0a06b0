# Floorplan and scan check

set failures 0
set started [clock milliseconds]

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

proc progress { text } {
  puts [format "check_floorplan: %s (%.1f s)" $text [expr { ([clock milliseconds] - $::started) / 1000.0 }]]
}

proc microns { value } {
  return [expr { $value / double($::dbu) }]
}

proc database { name } {
  set path [setting $name]
  if { ![file readable $path] } {
    error "check_floorplan: cannot read $name $path"
  }
  return $path
}

# Flow settings
check { [setting MAX_ROUTING_LAYER] eq "met4" } "signals route on met1 to met4 (MAX_ROUTING_LAYER [setting MAX_ROUTING_LAYER])"
check { [setting FLOORPLAN_UTILIZATION] == 44 } "starting utilization set to 44% ([setting FLOORPLAN_UTILIZATION])"
check { [setting FLOORPLAN_ASPECT] == 1.25 } "aspect set to 1.25 ([setting FLOORPLAN_ASPECT])"
check { [setting MACRO_CHANNEL] >= 60 } "channels set to at least 60 um ([setting MACRO_CHANNEL])"
check { [setting CORNERS] eq "slow fast typical" } "flow corners slow, fast and typical ([setting CORNERS])"

# Utilization of the floorplan, counted as sign-off counts it
# The floorplan is read into a database of its own and dropped before the checked one is read,
# so that only one copy of the design is held at a time.
set floorplan_file [database CHECK_FLOORPLAN_ODB]
progress "reading $floorplan_file"
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $floorplan_file
set floorplan [[$floorplan_db getChip] getBlock]
set dbu [$floorplan getDbUnitsPerMicron]
set area 0.0
foreach inst [$floorplan getInsts] {
  set box [$inst getBBox]
  set area [expr { $area + double([$box getDX]) * [$box getDY] }]
}
set core [$floorplan getCoreArea]
set die [$floorplan getDieArea]
set core_box [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]
set die_box [list [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set utilization [expr { 100 * $area / (double([$core dx]) * [$core dy]) }]
odb::dbDatabase_destroy $floorplan_db

# Compare the outline with the one fixed at RTL freeze
# The outline was derived at 44% from the frozen netlist and stays fixed, so the utilization that a
# later netlist gives on it is reported, not checked.
proc same_box { box frozen } {
  foreach value $box limit $frozen {
    if { abs($value - $limit) > 0.001 } {
      return 0
    }
  }
  return 1
}
check { [same_box $core_box [setting FROZEN_CORE_AREA]] } "core $core_box um, fixed at RTL freeze ([setting FROZEN_CORE_AREA])"
check { [same_box $die_box [setting FROZEN_DIE_AREA]] } "die $die_box um, fixed at RTL freeze ([setting FROZEN_DIE_AREA])"
check { abs($core_width / $core_height - 1.25) <= 0.005 } [format "core %.1f x %.1f um, aspect %.3f" $core_width $core_height [expr { $core_width / $core_height }]]
puts [format "check_floorplan: floorplan utilization %.2f%% (cells, taps and macros over the core), 44%% of the frozen netlist" $utilization]

set check_file [database CHECK_ODB]
progress "reading $check_file"
read_db $check_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set middle [expr { ([$die xMin] + [$die xMax]) / 2 }]
set halo [expr { round([setting MACRO_HALO] * $dbu) }]

# Sort the instances once
set instances [$block getInsts]
set blocks {}
set scan_flops {}
set plain 0
foreach inst $instances {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    lappend blocks $inst
    continue
  }
  switch -glob [$master getName] {
    sky130_fd_sc_hd__sdf* { lappend scan_flops $inst }
    sky130_fd_sc_hd__df* { incr plain }
  }
}
progress "[llength $instances] instances, [llength $blocks] macros, [llength $scan_flops] scan flip-flops"

# Macro columns
set columns {
  west {u_pilot u_dl_hist0 u_dl_hist1 u_dl_coef}
  east {u_egress u_ul_hist0 u_ul_hist1 u_ul_coef}
}
set macros {}
dict for {side units} $columns {
  set previous_bottom [$core yMax]
  foreach unit $units {
    set found [lmap inst $blocks { expr { [string match "$unit/*" [$inst getName]] ? $inst : [continue] } }]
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
set keep_outs {}
foreach macro $macros {
  set keep [$macro getBBox]
  lappend keep_outs [list [expr { [$keep xMin] - $halo }] [expr { [$keep yMin] - $halo }] \
    [expr { [$keep xMax] + $halo }] [expr { [$keep yMax] + $halo }]]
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
if { [string match "*place_gp*" $check_file] } {
  puts "check_floorplan: not judged  cells inside the halos, since global placement has not legalized them"
} else {
  set intruders 0
  foreach inst $instances {
    if { [[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE" } continue
    set box [$inst getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    foreach keep $keep_outs {
      lassign $keep x_low y_low x_high y_high
      if { $x > $x_low && $x < $x_high && $y > $y_low && $y < $y_high } {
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
progress "checking the routing layers"
# The wires are walked path by path, because this OpenROAD's dbWire has no getShapes.
set high 0
set top_level [[[$block getTech] findLayer met4] getRoutingLevel]
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set piece [odb::dbWirePathShape]
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL" } continue
  $paths begin [$net getWire]
  while { [$paths getNextPath $path] } {
    while { [$paths getNextShape $piece] } {
      set shape [$piece cget -shape]
      if { ![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level } {
        incr high
      }
    }
  }
}
check { $high == 0 } "no signal wire above met4 ($high found)"

# Scan chains: trace each from its scan_in port to its scan_out port
progress "tracing the scan chains"

# Name the port at the root of a clock net, through buffers, inverters and clock gates
# Every net on the way is remembered, because the flip-flops of a chain share their tree.
set roots {}
proc clock_root { net } {
  global roots
  set visited {}
  set root ""
  while { $net ne "NULL" && [llength $visited] < 64 } {
    if { [dict exists $roots $net] } {
      set root [dict get $roots $net]
      break
    }
    lappend visited $net
    if { [llength [$net getBTerms]] } {
      set root [[lindex [$net getBTerms] 0] getName]
      break
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
        break
      }
    }
    if { $driver eq {} } break
    set input [$driver findITerm A]
    if { $input eq "NULL" } {
      set input [$driver findITerm CLK]
    }
    if { $input eq "NULL" } break
    set net [$input getNet]
  }
  foreach net $visited {
    dict set roots $net $root
  }
  return $root
}

# Pass through buffers and the delay cells of hold repair, which keep the data's polarity
set kinds {}
proc passes_data { master } {
  global kinds
  if { ![dict exists $kinds $master] } {
    dict set kinds $master [regexp {^sky130_fd_sc_hd__(buf|bufbuf|clkbuf|dlygate\w+|dlymetal\w+|clkdlybuf\w+)_\d+$} [$master getName]]
  }
  return [dict get $kinds $master]
}

# Follow buffers from a net to the next scan input, or to the chain's scan_out port
proc scan_successors { net chain } {
  set found {}
  set seen {}
  set frontier [list $net]
  while { [llength $frontier] } {
    set frontier [lassign $frontier net]
    if { $net eq "NULL" || [dict exists $seen $net] } continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if { [$bterm getName] eq "scan_out\[$chain\]" } {
        lappend found port
      }
    }
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } continue
      set pin [[$iterm getMTerm] getName]
      if { $pin eq "SCD" } {
        lappend found [$iterm getInst]
      } elseif { $pin eq "A" && [passes_data [[$iterm getInst] getMaster]] } {
        lappend frontier [[[$iterm getInst] findITerm X] getNet]
      }
    }
  }
  return $found
}

set chained {}
set longest [expr { [llength $scan_flops] + 1 }]
for { set chain 0 } { $chain < 17 } { incr chain } {
  set wanted [expr { $chain < 16 ? "core_clk" : "ring_clk" }]
  set port [$block findBTerm "scan_in\[$chain\]"]
  if { $port eq "NULL" || [$port getNet] eq "NULL" } {
    check 0 "chain $chain has a connected scan_in port"
    continue
  }
  set net [$port getNet]
  set flops 0
  set domains {}
  set ended 0
  while { $flops <= $longest } {
    set next [scan_successors $net $chain]
    if { $next eq "port" } {
      set ended 1
      break
    }
    if { [llength $next] != 1 || $next eq "port" } break
    set flop [lindex $next 0]
    incr flops
    lappend chained [$flop getName]
    set clock_pin [$flop findITerm CLK]
    if { $clock_pin eq "NULL" } {
      set clock_pin [$flop findITerm CLK_N]
    }
    dict incr domains [clock_root [$clock_pin getNet]]
    set net [[$flop findITerm Q] getNet]
  }
  check { $ended && [dict keys $domains] eq $wanted } "chain $chain runs scan_in to scan_out through $flops flip-flops, by clock: $domains"
}
set unique [llength [lsort -unique $chained]]
set unchained [expr { [llength $scan_flops] - $unique }]
check { $unchained == 0 && [llength $chained] == $unique } \
  "every scan flip-flop on exactly one chain ([llength $scan_flops] flip-flops, $unchained left out)"
check { $plain == 0 } "no flip-flop without scan ($plain found)"

# Clock nets: no drive-1 cell and no delay cell in either tree
# Every cell that a clock reaches is judged, except registers and macros, which end the tree.
progress "tracing the clock trees"
set tree_masters {}
set barred {}
foreach clock {core_clk ring_clk} {
  set port [$block findBTerm $clock]
  if { $port eq "NULL" || [$port getNet] eq "NULL" } {
    check 0 "$clock has a connected port"
    continue
  }
  set frontier [list [$port getNet]]
  set seen {}
  set cells 0
  set sinks 0
  while { [llength $frontier] } {
    set frontier [lassign $frontier net]
    if { [dict exists $seen $net] } continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] || [$iterm getSigType] in {POWER GROUND} } continue
      if { [[$iterm getMTerm] getName] eq "DIODE" } continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [[$inst getMaster] isBlock] || [regexp {^sky130_fd_sc_hd__(s?e?df|dlx|dlr)} $master] } {
        incr sinks
        continue
      }
      incr cells
      dict incr tree_masters $master
      if { [regexp {^sky130_fd_sc_hd__(\w+_1|dlygate\w+|dlymetal\w+|clkdlybuf\w+)$} $master] } {
        lappend barred "[$inst getName] ($master)"
      }
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
          lappend frontier [$output getNet]
        }
      }
    }
  }
  check { $cells > 0 && $sinks > 0 } "$clock reaches $sinks registers and macro pins through $cells cells"
}
progress "clock tree cells: [join [lmap {master count} [lsort -stride 2 -index 0 $tree_masters] { string cat [string map {sky130_fd_sc_hd__ {}} $master] " " $count }] {, }]"
set shown [join [lrange [lsort -unique $barred] 0 9] {, }]
check { [llength $barred] == 0 } "no drive-1 or delay cell on a clock net ([llength $barred] found[expr { [llength $barred] ? ", e.g. $shown" : "" }])"

progress "done"
if { $failures } {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: all checks passed"
