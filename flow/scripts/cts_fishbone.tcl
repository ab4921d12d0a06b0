# Fishbone clock tree for core_clk

# Keep the tie cells a site from their neighbours, which otherwise breaks the kit's npc.2 rule
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

proc fishbone_env { name default } {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  return $default
}

# Snap a point to the nearest row site that is free of macros
proc fishbone_site { block x y width } {
  set best ""
  set best_distance 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { $x < [$box xMin] || $x + $width > [$box xMax] } {
      continue
    }
    set distance [expr { abs([$box yMin] - $y) }]
    if { $best eq "" || $distance < $best_distance } {
      set best $row
      set best_distance $distance
    }
  }
  if { $best eq "" } {
    error "cts_fishbone: no row holds a site at ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y]) um"
  }
  set box [$best getBBox]
  set pitch [[$best getSite] getWidth]
  set column [expr { round(double($x - [$box xMin]) / $pitch) }]
  set last [expr { ([$box xMax] - [$box xMin] - $width) / $pitch }]
  set column [expr { max(0, min($column, $last)) }]
  return [list [expr { [$box xMin] + $column * $pitch }] [$box yMin] [$best getOrient]]
}

# Add a clock buffer at a legal site, from one net to a new one
proc fishbone_buffer { block master name x y input_net } {
  lassign [fishbone_site $block $x $y [$master getWidth]] site_x site_y orient
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $site_x $site_y
  $inst setPlacementStatus PLACED
  set output_net [odb::dbNet_create $block "${name}_clk"]
  $output_net setSigType CLOCK
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      $iterm connect $input_net
    } elseif { [$iterm isOutputSignal] } {
      $iterm connect $output_net
    }
  }
  return $output_net
}

# Gather the nets that clock gates drive from a clock net
proc fishbone_gated_nets { net } {
  set gated {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { ![string match *dlclkp* [[$inst getMaster] getName]] } {
      continue
    }
    foreach output [$inst getITerms] {
      if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
        lappend gated [[$output getNet] getName]
      }
    }
  }
  return $gated
}

proc fishbone_pin_centre { iterm } {
  set box [$iterm getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
set port [$block findBTerm core_clk]
if { $port eq "NULL" || [$port getNet] eq "NULL" } {
  error "cts_fishbone: no core_clk port with a net"
}
set root_net [$port getNet]

# Collect the sinks before any net changes
set sinks {}
foreach iterm [$root_net getITerms] {
  if { [$iterm isInputSignal] } {
    lappend sinks $iterm
  }
}
set gated_nets [fishbone_gated_nets $root_net]
puts "cts_fishbone: core_clk has [llength $sinks] sinks, [llength $gated_nets] of them clock gates"
if { [llength $sinks] == 0 } {
  error "cts_fishbone: core_clk drives no sinks"
}

# Trunk from the pin down to the die centre
set centre_x [expr { ([$die xMin] + [$die xMax]) / 2 }]
set centre_y [expr { ([$die yMin] + [$die yMax]) / 2 }]
set port_box [$port getBBox]
set port_x [expr { ([$port_box xMin] + [$port_box xMax]) / 2 }]
set trunk_net [fishbone_buffer $block $buffer_master fishbone_trunk $port_x [$core yMax] $root_net]

# Spine halves from the centre, one buffer each way
set spine_net(west) [fishbone_buffer $block $buffer_master fishbone_spine_west \
  [expr { $centre_x - [$buffer_master getWidth] }] $centre_y $trunk_net]
set spine_net(east) [fishbone_buffer $block $buffer_master fishbone_spine_east \
  $centre_x $centre_y $trunk_net]

# Ribs evenly across the core, split at the spine
set rib_count [fishbone_env FISHBONE_RIBS 8]
set split_ribs [fishbone_env FISHBONE_SPLIT_RIBS 1]
set pitch [expr { double([$core dx]) / $rib_count }]
array set rib_sinks {}
foreach iterm $sinks {
  lassign [fishbone_pin_centre $iterm] x y
  set rib [expr { min($rib_count - 1, max(0, int(($x - [$core xMin]) / $pitch))) }]
  set half both
  if { $split_ribs } {
    set half [expr { $y >= $centre_y ? "north" : "south" }]
  }
  lappend rib_sinks($rib,$half) $iterm
}

# Rib drivers on the spine, each taking its own sinks off the root net
set rib_nets {}
foreach key [lsort -dictionary [array names rib_sinks]] {
  lassign [split $key ,] rib half
  set x [expr { round([$core xMin] + ($rib + 0.5) * $pitch) }]
  set side [expr { $x < $centre_x ? "west" : "east" }]
  set rib_net [fishbone_buffer $block $buffer_master fishbone_rib_${rib}_$half $x $centre_y $spine_net($side)]
  foreach iterm $rib_sinks($key) {
    $iterm disconnect
    $iterm connect $rib_net
  }
  lappend rib_nets [$rib_net getName]
  puts "cts_fishbone: rib $rib $half at x [ord::dbu_to_microns $x] um has [llength $rib_sinks($key)] sinks"
}

global_connect

# The ring clock keeps the stock tree, so its nets are listed too
set ring_nets {}
set ring_port [$block findBTerm ring_clk]
if { $ring_port ne "NULL" && [$ring_port getNet] ne "NULL" } {
  set ring_net [$ring_port getNet]
  set ring_nets [concat [list [$ring_net getName]] [fishbone_gated_nets $ring_net]]
}

# Hand the leaf trees to the tree builder. Every net behind a gate must be listed, since the
# builder gives an unlisted net no tree, and the trunk and spine nets must not be, or it buffers
# them again.
set clock_nets [concat $rib_nets $gated_nets $ring_nets]
if { [env_var_exists_and_non_empty CTS_ARGS] } {
  if { [lsearch -exact $::env(CTS_ARGS) -clk_nets] >= 0 } {
    error "cts_fishbone: CTS_ARGS must not name -clk_nets, which this script sets"
  }
  set cts_args $::env(CTS_ARGS)
} else {
  set cts_args [list -sink_clustering_enable -repair_clock_nets -buf_list $::env(CTS_BUF_LIST)]
}
lappend cts_args -clk_nets [join $clock_nets]
set ::env(CTS_ARGS) $cts_args
puts "cts_fishbone: [llength $rib_nets] rib nets, [llength $gated_nets] gated nets and [llength $ring_nets] ring nets go to the tree builder"
