# Fishbone clock tree for core_clk

# Pad the tie cells by a site, since conb_1 beside some cells breaks the kit's npc.2 rule
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

proc fishbone_setting { name default } {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  return $default
}

# Find the nearest free row site, clear of macros, fixed cells and the cells placed here
proc fishbone_place { block inst x y } {
  global fishbone_rows fishbone_taken
  set width [[$inst getMaster] getWidth]
  set x [expr { round($x - $width / 2.0) }]
  set best ""
  set nearest {}
  foreach entry $fishbone_rows {
    lappend nearest [list [expr { abs([lindex $entry 0] - $y) }] {*}$entry]
  }
  foreach entry [lsort -integer -index 0 $nearest] {
    lassign $entry row_distance row_y row_x_min row_x_max pitch orient
    if { $best ne "" && $row_distance >= [lindex $best 0] } {
      break
    }
    set last [expr { ($row_x_max - $row_x_min - $width) / $pitch }]
    set column [expr { max(0, min($last, round(double($x - $row_x_min) / $pitch))) }]
    for { set step 0 } { $step <= $last } { incr step } {
      set found ""
      foreach candidate [list [expr { $column - $step }] [expr { $column + $step }]] {
        if { $candidate < 0 || $candidate > $last } {
          continue
        }
        set site_x [expr { $row_x_min + $candidate * $pitch }]
        set distance [expr { $row_distance + abs($site_x - $x) }]
        if { $best ne "" && $distance >= [lindex $best 0] } {
          continue
        }
        set free 1
        if { [info exists fishbone_taken($row_y)] } {
          foreach span $fishbone_taken($row_y) {
            if { $site_x < [lindex $span 1] && $site_x + $width > [lindex $span 0] } {
              set free 0
              break
            }
          }
        }
        if { $free } {
          set found [list $distance $site_x $row_y $orient]
          break
        }
      }
      if { $found ne "" } {
        set best $found
        break
      }
      if { $best ne "" && $row_distance + $step * $pitch >= [lindex $best 0] } {
        break
      }
    }
  }
  if { $best eq "" } {
    error "cts_fishbone: no free site for [$inst getName]"
  }
  lassign $best distance site_x site_y orient
  lappend fishbone_taken($site_y) [list $site_x [expr { $site_x + $width }]]
  $inst setOrient $orient
  $inst setLocation $site_x $site_y
  $inst setPlacementStatus FIRM
}

proc fishbone_net { block name } {
  set net [odb::dbNet_create $block $name]
  if { $net eq "NULL" } {
    error "cts_fishbone: net $name exists already"
  }
  $net setSigType CLOCK
  return $net
}

# Add a clock buffer between a net and a new one named after it, apart from it as Verilog needs
proc fishbone_buffer { block master name x y input_net } {
  set inst [odb::dbInst_create $block $master $name]
  if { $inst eq "NULL" } {
    error "cts_fishbone: instance $name exists already"
  }
  fishbone_place $block $inst $x $y
  set output_net [fishbone_net $block ${name}_out]
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      $iterm connect $input_net
    } elseif { [$iterm isOutputSignal] } {
      $iterm connect $output_net
    }
  }
  return $output_net
}

proc fishbone_pin_point { iterm } {
  set box [$iterm getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc fishbone_is_gate { inst } {
  return [string match *dlclkp* [[$inst getMaster] getName]]
}

proc fishbone_gate_output { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  error "cts_fishbone: clock gate [$inst getName] has no output"
}

# Gather the nets that clock gates drive from a clock net
proc fishbone_gated_nets { net } {
  set gated {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [fishbone_is_gate [$iterm getInst]] } {
      set output_net [[fishbone_gate_output [$iterm getInst]] getNet]
      if { $output_net ne "NULL" } {
        lappend gated [$output_net getName]
      }
    }
  }
  return $gated
}

# Count the macros that stand below a point in its own column
proc fishbone_band { x y } {
  set band 0
  foreach box $::fishbone_macros {
    lassign $box x_min y_min x_max y_max
    if { $x >= $x_min && $x <= $x_max && $y_max <= $y } {
      incr band
    }
  }
  return $band
}

# Cut a list of {iterm x y} into runs along y of at most a given size and height, on one side
# of the rib. Points with a macro between them go to separate runs, because a leaf net that serves both
# sides of a macro routes round it on the signal layers.
proc fishbone_chunks { points size rib_x } {
  set bands {}
  foreach point $points {
    set side [expr { [lindex $point 1] >= $rib_x }]
    dict lappend bands "$side,[fishbone_band [lindex $point 1] [lindex $point 2]]" $point
  }
  set chunks {}
  foreach band [lsort -dictionary [dict keys $bands]] {
    set part {}
    foreach point [lsort -integer -index 2 [dict get $bands $band]] {
      if { [llength $part] && [lindex $point 2] - [lindex $part 0 2] > $::fishbone_span } {
        lappend chunks {*}[fishbone_even_chunks $part $size]
        set part {}
      }
      lappend part $point
    }
    lappend chunks {*}[fishbone_even_chunks $part $size]
  }
  return $chunks
}

# Share a run out evenly into pieces of at most a given size
proc fishbone_even_chunks { points size } {
  set sorted [lsort -integer -index 2 $points]
  set count [expr { int(ceil(double([llength $sorted]) / $size)) }]
  set chunks {}
  for { set index 0 } { $index < $count } { incr index } {
    set first [expr { $index * [llength $sorted] / $count }]
    set last [expr { ($index + 1) * [llength $sorted] / $count - 1 }]
    lappend chunks [lrange $sorted $first $last]
  }
  return $chunks
}

proc fishbone_mean_x { points } {
  set sum 0
  foreach point $points {
    incr sum [lindex $point 1]
  }
  return [expr { $sum / [llength $points] }]
}

# Drive a run of sinks from a clkbuf_16 at its centre, fed from a net at the rib
proc fishbone_run_driver { block name input_net chunk } {
  set net [fishbone_buffer $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16] $name \
    [fishbone_mean_x $chunk] [fishbone_mean_y $chunk] $input_net]
  foreach point $chunk {
    set iterm [lindex $point 0]
    $iterm disconnect
    $iterm connect $net
  }
  return $net
}

proc fishbone_mean_y { points } {
  set sum 0
  foreach point $points {
    incr sum [lindex $point 2]
  }
  return [expr { $sum / [llength $points] }]
}

# Rib and half of the core that a point falls in
proc fishbone_zone { x y core pitch count centre_y } {
  set rib [expr { min($count - 1, max(0, int(($x - [$core xMin]) / $pitch))) }]
  return "$rib,[expr { $y >= $centre_y ? "north" : "south" }]"
}

set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
# Match the tap to the sdlclkp_4 gates: at 22 fF clkbuf_4 is within 53 ps of the gate at ss and 11 ps
# at ff, where clkbuf_8 was 84 ps faster at ss
set tap_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_4]
set port [$block findBTerm core_clk]
if { $port eq "NULL" || [$port getNet] eq "NULL" } {
  error "cts_fishbone: no core_clk port with a net"
}
set root_net [$port getNet]

# List the macro outlines
set ::fishbone_macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend ::fishbone_macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Map the rows and the fixed cells on them
set ::fishbone_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend ::fishbone_rows [list [$box yMin] [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
}
array unset ::fishbone_taken
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] in {FIRM LOCKED COVER} && ![[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend ::fishbone_taken([$box yMin]) [list [$box xMin] [$box xMax]]
  }
}

# Zones: ribs evenly across the core, each split at the spine
set rib_count [fishbone_setting FISHBONE_RIBS 8]
set group_size [fishbone_setting FISHBONE_GROUP 100]
set ::fishbone_span [expr { round([fishbone_setting FISHBONE_SPAN 300] * [$block getDbUnitsPerMicron]) }]
set centre_x [expr { ([$die xMin] + [$die xMax]) / 2 }]
set centre_y [expr { ([$die yMin] + [$die yMax]) / 2 }]
set pitch [expr { double([$core dx]) / $rib_count }]

# Sort the sinks by zone: direct sinks, macro pins, and the loads of each clock gate
array set direct {}
array set macros {}
array set gated {}
set gates {}
set sink_count 0
foreach iterm [$root_net getITerms] {
  if { ![$iterm isInputSignal] } {
    continue
  }
  incr sink_count
  set inst [$iterm getInst]
  set gate_net "NULL"
  if { [fishbone_is_gate $inst] } {
    set gate_net [[fishbone_gate_output $inst] getNet]
  }
  if { $gate_net ne "NULL" && [llength [$gate_net getITerms]] > 1 } {
    lappend gates $inst
    foreach load [$gate_net getITerms] {
      if { [$load isInputSignal] } {
        lassign [fishbone_pin_point $load] x y
        lappend gated($inst,[fishbone_zone $x $y $core $pitch $rib_count $centre_y]) [list $load $x $y]
      }
    }
  } else {
    lassign [fishbone_pin_point $iterm] x y
    set zone [fishbone_zone $x $y $core $pitch $rib_count $centre_y]
    if { [[$inst getMaster] isBlock] } {
      lappend macros($zone) [list $iterm $x $y]
    } else {
      lappend direct($zone) [list $iterm $x $y]
    }
  }
}
puts "cts_fishbone: core_clk has $sink_count sinks, [llength $gates] of them clock gates"
if { $sink_count == 0 } {
  error "cts_fishbone: core_clk drives no sinks"
}

# Trunk from the pin down to the die centre
set port_box [$port getBBox]
set port_x [expr { ([$port_box xMin] + [$port_box xMax]) / 2 }]
set trunk_net [fishbone_buffer $block $buffer_master clk_fishbone_trunk $port_x [$core yMax] $root_net]

# Spine from the centre: one buffer for each rib, beside the centre on the rib's side.
# One buffer for the two inner ribs of a side drove 18 loads and 375 fF at 0.56 ns of slew at ss
# on run clean_c99f0a7, and the clkbuf_2 delay cells behind it took up to 0.65 ns each, so every
# rib gets its own.
set zones {}
foreach name [concat [array names direct] [array names macros] [array names gated]] {
  lappend zones [join [lrange [split $name ,] end-1 end] ,]
}
set zones [lsort -unique -dictionary $zones]
array set spine_net {}
array set rib_net {}
array set rib_x {}
foreach zone $zones {
  lassign [split $zone ,] rib half
  set x [expr { round([$core xMin] + ($rib + 0.5) * $pitch) }]
  set side [expr { $x < $centre_x ? "west" : "east" }]
  if { ![info exists spine_net($rib)] } {
    set rank [expr { 1 + int(abs($x - $centre_x) / $pitch) }]
    set offset [expr { ($side eq "west" ? -1 : 1) * $rank * [$buffer_master getWidth] }]
    set spine_net($rib) [fishbone_buffer $block $buffer_master clk_fishbone_spine_${side}_rib$rib \
      [expr { $centre_x + $offset }] $centre_y $trunk_net]
  }

  # Rib driver on the spine
  set rib_net($zone) [fishbone_buffer $block $buffer_master clk_fishbone_rib${rib}_$half $x $centre_y \
    $spine_net($rib)]
  set rib_x($zone) $x
}

# Taps on each rib for the flops and macro pins, in runs along the rib
# Each run has a clkbuf_4 tap at the rib and a clkbuf_16 at its centre that drives its sinks,
# the same two stages as a gated run, so that free and gated runs arrive together.
set run_nets {}
set tap_count 0
foreach {kind limit} [list direct $group_size macros $group_size] {
  foreach zone [array names $kind] {
    lassign [split $zone ,] rib half
    set index 0
    foreach chunk [fishbone_chunks [set ${kind}($zone)] $limit $rib_x($zone)] {
      set name clk_fishbone_rib${rib}_${half}_[expr { $kind eq "macros" ? "macro" : "tap" }]$index
      set tap_net [fishbone_buffer $block $tap_master $name $rib_x($zone) [fishbone_mean_y $chunk] $rib_net($zone)]
      lappend run_nets [fishbone_run_driver $block ${name}_run $tap_net $chunk]
      incr tap_count
      incr index
    }
  }
}

# Clone each clock gate for every run of its loads along a rib, and hang the copy on that rib.
# The original gate takes the first run, so the tree keeps a single gate level.
# Every gate is set to drive 4 first, since the clones copy its master and drive-1 cells are
# barred from clock nets.
set clone_count 0
set gate_master [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_4]
foreach gate $gates {
  $gate swapMaster $gate_master
}
foreach gate $gates {
  set output [fishbone_gate_output $gate]
  set first 1
  foreach key [lsort -dictionary [array names gated "$gate,*"]] {
    set zone [join [lrange [split $key ,] end-1 end] ,]
    lassign [split $zone ,] rib half
    set index 0
    foreach chunk [fishbone_chunks $gated($key) $group_size $rib_x($zone)] {
      if { $first } {
        set inst $gate
        set gate_net [$output getNet]
        set first 0
      } else {
        set name "[$gate getName]_rib${rib}_${half}_$index"
        set inst [odb::dbInst_create $block [$gate getMaster] $name]
        if { $inst eq "NULL" } {
          error "cts_fishbone: instance $name exists already"
        }
        foreach iterm [$gate getITerms] {
          set pin [[$iterm getMTerm] getName]
          if { [$iterm isInputSignal] && $pin ne "CLK" && [$iterm getNet] ne "NULL" } {
            [$inst findITerm $pin] connect [$iterm getNet]
          }
        }
        set gate_net [fishbone_net $block "[[$output getNet] getName]_rib${rib}_${half}_$index"]
        [fishbone_gate_output $inst] connect $gate_net
        incr clone_count
      }
      fishbone_place $block $inst $rib_x($zone) [fishbone_mean_y $chunk]
      set clock [$inst findITerm CLK]
      $clock disconnect
      $clock connect $rib_net($zone)
      lappend run_nets [fishbone_run_driver $block "[$inst getName]_run" $gate_net $chunk]
      incr index
    }
  }
}
puts "cts_fishbone: [array size rib_net] ribs, $tap_count taps, $clone_count clock gate clones, [llength $run_nets] runs"

# Share a crowded rib among more drivers on the spine, each taking a run of the taps and gates,
# nearest to the spine first, since one clkbuf_16 gives a long rib of many loads a slow slew
set rib_loads [fishbone_setting FISHBONE_RIB_LOADS 24]
array set spine_of {}
foreach zone [array names rib_net] {
  set driver [[$rib_net($zone) getFirstOutput] getInst]
  foreach iterm [$driver getITerms] {
    if { [$iterm isInputSignal] } {
      set spine_of($zone) [$iterm getNet]
    }
  }
}
set rib_nets {}
foreach zone [lsort -dictionary [array names rib_net]] {
  lassign [split $zone ,] rib half
  lappend rib_nets $rib_net($zone)
  set loads {}
  foreach iterm [$rib_net($zone) getITerms] {
    if { [$iterm isInputSignal] } {
      lassign [fishbone_pin_point $iterm] x y
      lappend loads [list $iterm $x [expr { abs($y - $centre_y) }]]
    }
  }
  set chunks [fishbone_even_chunks $loads $rib_loads]
  for { set index 1 } { $index < [llength $chunks] } { incr index } {
    set net [fishbone_buffer $block $buffer_master clk_fishbone_rib${rib}_${half}_$index $rib_x($zone) $centre_y \
      $spine_of($zone)]
    foreach point [lindex $chunks $index] {
      set iterm [lindex $point 0]
      $iterm disconnect
      $iterm connect $net
    }
    lappend rib_nets $net
  }
}
puts "cts_fishbone: [llength $rib_nets] rib drivers for at most $rib_loads taps and gates each"

# Check that only the trunk is left on the port
set left [expr { [llength [$root_net getITerms]] - 1 }]
if { $left != 0 } {
  error "cts_fishbone: $left sinks of core_clk were left off the ribs"
}

global_connect

# Give the trunk, spine and rib nets twice the width and spacing on met3 and met4
# The rule binds only on the balance step's trial route. The global route stage takes it off,
# because antenna repair stopped with a heap underflow (GRT-0183) on a rib net that kept it.
create_ndr -name clock_backbone -width {li1:met2 *1 met3:met4 *2 met5 *1} -spacing {met3:met4 *2}
set backbone_nets [list $trunk_net]
foreach name [array names spine_net] {
  lappend backbone_nets $spine_net($name)
}
lappend backbone_nets {*}$rib_nets
foreach net $backbone_nets {
  assign_ndr -ndr clock_backbone -net [$net getName]
}
puts "cts_fishbone: clock_backbone rule on [llength $backbone_nets] trunk, spine and rib nets"

# Buffer the enable and test nets, which now reach every clone of their gate across the core
# The flow applies its don't-use list only after this hook, and the repair otherwise takes the
# probe cells, whose pins lie on met5, for buffers.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_design

# The ring clock keeps the stock tree, so its nets are listed too
set ring_nets {}
set ring_port [$block findBTerm ring_clk]
if { $ring_port ne "NULL" && [$ring_port getNet] ne "NULL" } {
  set ring_net [$ring_port getNet]
  set ring_nets [concat [list [$ring_net getName]] [fishbone_gated_nets $ring_net]]
}

# Bar the drive-1 inverters and buffers from the tree builder, which otherwise takes them as
# dummy loads on the ring clock's leaf nets. The balance step frees them again for the repair.
set_dont_use {sky130_fd_sc_hd__clkinv_1 sky130_fd_sc_hd__inv_1 sky130_fd_sc_hd__clkbuf_1}

# Size the ring clock's leaf nets for met1 and met2, where the router puts leaf clock nets
# The clock layer range of global routing binds only the nets above the leaves.
foreach corner $::env(CORNERS) {
  set_wire_rc -corner $corner -clock -layers {met1 met2}
}

# Hand only the ring clock to the tree builder
# The core clock's runs are driven already, and a net left off the list gets no tree. The
# builder would put two more buffer levels under every run.
set clock_nets $ring_nets
if { [env_var_exists_and_non_empty CTS_ARGS] } {
  if { [lsearch -exact $::env(CTS_ARGS) -clk_nets] >= 0 } {
    error "cts_fishbone: CTS_ARGS must not name -clk_nets, which this script sets"
  }

  # Regroup the words after each option, since the flow's sub-make strips the quotes
  # around a value such as the -buf_list
  set cts_args {}
  foreach word $::env(CTS_ARGS) {
    if { [string match -* $word] || ![llength $cts_args] || [string match -* [lindex $cts_args end]] } {
      lappend cts_args $word
    } else {
      lset cts_args end "[lindex $cts_args end] $word"
    }
  }
} else {
  set cts_args [list -sink_clustering_enable -repair_clock_nets -buf_list $::env(CTS_BUF_LIST)]
}
lappend cts_args -clk_nets [join $clock_nets]
set ::env(CTS_ARGS) $cts_args
puts "cts_fishbone: [llength $ring_nets] ring nets go to the tree builder"
