# Clock branch balance on the extracted parasitics

proc eco_clock_setting { name default } {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  return $default
}

# Latest rising arrival of core_clk at a pin in one scene, in ns
proc eco_clock_arrival { pin scene { side max } } {
  # Read a property first, because the path iterator does not bring the arrivals up to date
  get_property $pin arrival_${side}_rise
  set found ""
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator rise $side]
    while { [$paths has_next] } {
      set path [$paths next]
      if { [regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> path_scene clock] \
           && $path_scene eq $scene && $clock eq "core_clk" } {
        set arrival [expr { [$path arrival] * 1e9 }]
        if { $found eq "" || ($side eq "max" ? $arrival > $found : $arrival < $found) } {
          set found $arrival
        }
      }
    }
    $paths finish
  }
  return $found
}

proc eco_clock_slew { pin scene } {
  set worst 0.0
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set worst [expr { max($worst, [$vertex slew_scenes_string $edge [list [sta::find_scene $scene]] max 0 5]) }]
    }
  }
  return $worst
}

proc eco_clock_role { name master } {
  if { [string match sky130_fd_sc_hd__sdlclkp_* $master] } {
    return gate
  }
  foreach {role pattern} {
    trunk {^clk_fishbone_trunk$}
    spine {^clk_fishbone_spine_(west|east)_(inner|outer)$}
    rib {^clk_fishbone_rib\d+_(north|south)(_\d+)?$}
    delay {^clk_fishbone_delay_\d+$}
    tap {^clk_fishbone_rib\d+_(north|south)_(tap|macro)\d+$}
    run {_run$}
  } {
    if { [regexp $pattern $name] } {
      return $role
    }
  }
  return ""
}

# Trace core_clk from its port down to the flop and macro clock pins
proc eco_clock_trace {} {
  global eco_clock_cell eco_clock_sink
  array unset eco_clock_cell
  array unset eco_clock_sink
  set block [ord::get_db_block]
  set registers {}
  foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    dict set registers "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" 1
  }
  set port [$block findBTerm core_clk]
  if { $port eq "NULL" || [$port getNet] eq "NULL" } {
    error "eco_clock: no net on the core_clk port"
  }
  set frontier [list [list [$port getNet] ""]]
  while { [llength $frontier] } {
    set frontier [lassign $frontier entry]
    lassign $entry net parent
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] || [$iterm getSigType] in {POWER GROUND} } continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin_name [[$iterm getMTerm] getName]
      set name "[$inst getName]/$pin_name"
      if { $pin_name eq "DIODE" } continue
      if { ([[$inst getMaster] isBlock] && $pin_name in {clk0 clk1}) || [dict exists $registers $name] } {
        set pin [sta::find_pin $name]
        set eco_clock_sink([get_full_name $pin]) [list $parent $pin]
        dict lappend eco_clock_cell($parent) sinks [get_full_name $pin]
        continue
      }
      set role [eco_clock_role [$inst getName] $master]
      set gate [string match sky130_fd_sc_hd__sdlclkp_* $master]
      if { $role eq "" || ($gate && $pin_name ne "CLK") } {
        error "eco_clock: unexpected load $name ($master) on clock net [$net getName]"
      }
      set output [$inst findITerm [expr { $gate ? "GCLK" : "X" }]]
      if { $output eq "NULL" || [$output getNet] eq "NULL" } {
        error "eco_clock: $name ($master) drives no net"
      }
      set eco_clock_cell([$inst getName]) [dict create role $role parent $parent inst $inst input $name \
        net [[$output getNet] getName] sinks {} children {}]
      if { $parent ne "" } {
        dict lappend eco_clock_cell($parent) children [$inst getName]
      }
      lappend frontier [list [$output getNet] [$inst getName]]
    }
  }
  if { ![array size eco_clock_sink] } {
    error "eco_clock: core_clk reaches no flop or macro clock pin"
  }
}

# Arrival of every sink, and the earliest and latest sink below every tree cell
proc eco_clock_measure { scene } {
  global eco_clock_cell eco_clock_sink eco_clock_time eco_clock_span
  array unset eco_clock_time
  array unset eco_clock_span
  foreach name [array names eco_clock_sink] {
    set arrival [eco_clock_arrival [lindex $eco_clock_sink($name) 1] $scene]
    if { $arrival eq "" } {
      error "eco_clock: $name has no core_clk arrival"
    }
    set eco_clock_time($name) $arrival
  }
  foreach name [array names eco_clock_cell] {
    eco_clock_span_of $name
  }
}

proc eco_clock_span_of { name } {
  global eco_clock_cell eco_clock_time eco_clock_span
  if { [info exists eco_clock_span($name)] } {
    return $eco_clock_span($name)
  }
  set span {}
  foreach sink [dict get $eco_clock_cell($name) sinks] {
    set span [eco_clock_merge $span [list $eco_clock_time($sink) $sink $eco_clock_time($sink) $sink]]
  }
  foreach child [dict get $eco_clock_cell($name) children] {
    set span [eco_clock_merge $span [eco_clock_span_of $child]]
  }
  set eco_clock_span($name) $span
  return $span
}

proc eco_clock_merge { span other } {
  if { ![llength $span] } {
    return $other
  }
  lassign $span earliest first latest last
  lassign $other other_earliest other_first other_latest other_last
  if { $other_earliest < $earliest } {
    set earliest $other_earliest
    set first $other_first
  }
  if { $other_latest > $latest } {
    set latest $other_latest
    set last $other_last
  }
  return [list $earliest $first $latest $last]
}

# Load pins of the nets that a swap can change: the cell's input net, its own and the next stage's
proc eco_clock_watched { name } {
  global eco_clock_cell eco_clock_sink
  set drivers [list $name {*}[dict get $eco_clock_cell($name) children]]
  set parent [dict get $eco_clock_cell($name) parent]
  if { $parent ne "" } {
    lappend drivers $parent
  }
  set pins {}
  foreach driver $drivers {
    foreach child [dict get $eco_clock_cell($driver) children] {
      lappend pins [dict get $eco_clock_cell($child) input]
    }
    lappend pins {*}[dict get $eco_clock_cell($driver) sinks]
  }
  return [lsort -unique $pins]
}

proc eco_clock_slews { pins scene } {
  set slews {}
  foreach name $pins {
    lappend slews [eco_clock_slew [sta::find_pin $name] $scene]
  }
  return $slews
}

# Arrival change of a cell's earliest and latest sink under another master, and whether the
# slews stay legal; the old master is put back
proc eco_clock_try { name master } {
  global eco_clock_cell eco_clock_sink eco_clock_span clock_scene clock_slew_scene clock_slew_limit \
    clock_latest_aim clock_lower
  set inst [dict get $eco_clock_cell($name) inst]
  set old [$inst getMaster]
  lassign $eco_clock_span($name) earliest first latest last
  set parent [dict get $eco_clock_cell($name) parent]
  lassign $eco_clock_span($parent) parent_earliest parent_first parent_latest parent_last
  set pins [eco_clock_watched $name]
  set before [eco_clock_slews $pins $clock_slew_scene]
  $inst swapMaster [[ord::get_db] findMaster $master]
  set early_shift [expr { [eco_clock_arrival [lindex $eco_clock_sink($first) 1] $clock_scene] - $earliest }]
  set late_shift [expr { [eco_clock_arrival [lindex $eco_clock_sink($last) 1] $clock_scene] - $latest }]
  set legal 1

  # Keep the swap from moving a late or early branch beside it, whose pin load it changes
  if { $parent_latest > $clock_latest_aim && $parent_last ne $last && [eco_clock_arrival [lindex $eco_clock_sink($parent_last) 1] $clock_scene] > $parent_latest + 5e-4 } {
    set legal 0
  }
  if { $parent_earliest < $clock_lower && $parent_first ne $first && [eco_clock_arrival [lindex $eco_clock_sink($parent_first) 1] $clock_scene] < $parent_earliest - 5e-4 } {
    set legal 0
  }
  foreach slew [eco_clock_slews $pins $clock_slew_scene] was $before {
    if { $slew > max($clock_slew_limit, $was) + 1e-4 } {
      set legal 0
      break
    }
  }
  $inst swapMaster $old
  return [list $early_shift $late_shift $legal]
}

proc eco_clock_ancestors { name } {
  set chain {}
  while { $name ne "" } {
    lappend chain $name
    set name [dict get $::eco_clock_cell($name) parent]
  }
  return $chain
}

# Figures of one group of sinks: count, earliest, mean, latest, spread
proc eco_clock_figures { names } {
  set values [lsort -real [lmap name $names { set ::eco_clock_time($name) }]]
  set mean [expr { [tcl::mathop::+ {*}$values] / double([llength $values]) }]
  return [list [llength $values] [lindex $values 0] $mean [lindex $values end] [expr { [lindex $values end] - [lindex $values 0] }]]
}

# Port registers and their worst distance from the mean of every core_clk register, with each
# arrival taken midway between early and late, as the SDC's port budgets count them
proc eco_clock_port_offset { } {
  global eco_clock_sink clock_scene clock_port_pins
  set middle {}
  foreach name [array names eco_clock_sink] {
    set pin [lindex $eco_clock_sink($name) 1]
    dict set middle $name [expr { ([eco_clock_arrival $pin $clock_scene min] + [eco_clock_arrival $pin $clock_scene max]) / 2 }]
  }
  set mean [expr { [tcl::mathop::+ {*}[dict values $middle]] / double([dict size $middle]) }]
  set worst 0.0
  set worst_pin ""
  foreach name $clock_port_pins {
    set offset [expr { abs([dict get $middle $name] - $mean) }]
    if { $offset > $worst } {
      set worst $offset
      set worst_pin $name
    }
  }
  return [list $mean $worst $worst_pin]
}

proc eco_clock_report { stage } {
  global eco_clock_cell eco_clock_sink clock_port_pins clock_slew_scene clock_slew_limit
  lassign [eco_clock_figures [array names eco_clock_sink]] count earliest mean latest skew
  puts [format "eco_clock: %s: %d sinks, arrival %.3f to %.3f ns, mean %.3f, skew %.3f ns" \
    $stage $count $earliest $latest $mean $skew]
  set sink_latest $latest
  lassign [eco_clock_figures $clock_port_pins] count earliest mean latest spread
  lassign [eco_clock_port_offset] all_mean offset offset_pin
  puts [format "eco_clock: %s: %d port registers, arrival %.3f to %.3f ns, spread %.3f ns,\
    at most %.3f ns from the mean %.3f (%s)" $stage $count $earliest $latest $spread $offset $all_mean $offset_pin]
  set pins [array names eco_clock_sink]
  foreach name [array names eco_clock_cell] {
    lappend pins [dict get $eco_clock_cell($name) input]
  }
  set over 0
  set worst 0.0
  set worst_pin ""
  foreach name $pins {
    set slew [eco_clock_slew [sta::find_pin $name] $clock_slew_scene]
    if { $slew > $clock_slew_limit } {
      incr over
    }
    if { $slew > $worst } {
      set worst $slew
      set worst_pin $name
    }
  }
  puts [format "eco_clock: %s: clock slew at %s %.3f ns at most (%s), %d of %d clock pins over %.3f ns" \
    $stage $clock_slew_scene $worst $worst_pin $over [llength $pins] $clock_slew_limit]
  return [list $sink_latest $skew $offset $over]
}

# Read the limits
set clock_scene [eco_clock_setting ECO_CLOCK_SCENE slow]
set clock_slew_scene [eco_clock_setting ECO_CLOCK_SLEW_SCENE typical]
set clock_insertion_limit [eco_clock_setting ECO_CLOCK_INSERTION_LIMIT 3.5]
set clock_skew_limit [eco_clock_setting ECO_CLOCK_SKEW_LIMIT 0.6]
set clock_port_limit [eco_clock_setting ECO_CLOCK_PORT_LIMIT 0.5]
set clock_slew_limit [eco_clock_setting ECO_CLOCK_SLEW_LIMIT 0.150]
# The aims sit inside the limits because the ECO's incremental route moves the arrivals again
set clock_latest_aim [eco_clock_setting ECO_CLOCK_LATEST_AIM 3.40]
set clock_skew_aim [eco_clock_setting ECO_CLOCK_SKEW_AIM 0.50]
set clock_batches [eco_clock_setting ECO_CLOCK_BATCHES 12]
set clock_least_shift 0.003
set clock_masters [dict create \
  buffer {sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  gate {sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_4}]
# The trunk and spines feed every branch and have no larger master left, so they stay as built
set clock_roles [eco_clock_setting ECO_CLOCK_ROLES {rib delay tap gate run}]
set clock_started [clock milliseconds]
foreach scene [list $clock_scene $clock_slew_scene] {
  if { [sta::find_scene $scene] eq "NULL" } {
    error "eco_clock: no scene $scene"
  }
}

# Trace the tree and check each cell against its place in it
eco_clock_trace
set clock_parent_roles {trunk {""} spine trunk rib {spine delay} delay {spine rib delay} tap {rib delay} \
  gate {rib delay} run {tap gate}}
foreach clock_name [array names eco_clock_cell] {
  set clock_entry $eco_clock_cell($clock_name)
  set clock_parent [dict get $clock_entry parent]
  set clock_parent_role [expr { $clock_parent eq "" ? "" : [dict get $eco_clock_cell($clock_parent) role] }]
  if { $clock_parent_role ni [dict get $clock_parent_roles [dict get $clock_entry role]] } {
    error "eco_clock: [dict get $clock_entry role] $clock_name hangs on [expr { $clock_parent eq "" ? "the port" : $clock_parent }]"
  }
  set clock_master [[[dict get $clock_entry inst] getMaster] getName]
  set clock_kind [expr { [dict get $clock_entry role] eq "gate" ? "gate" : "buffer" }]
  if { $clock_master ni [dict get $clock_masters $clock_kind] } {
    error "eco_clock: $clock_name is a $clock_master, not one of the allowed clock masters"
  }
  if { [llength [dict get $clock_entry sinks]] && [dict get $clock_entry role] ne "run" } {
    error "eco_clock: [dict get $clock_entry role] $clock_name drives a clock pin directly"
  }
}
puts "eco_clock: core_clk has [array size eco_clock_cell] tree cells and [array size eco_clock_sink] flop and macro clock pins"

# Check that every tree net has extracted parasitics in both scenes
foreach clock_name [array names eco_clock_cell] {
  set clock_net [sta::find_net [dict get $eco_clock_cell($clock_name) net]]
  foreach scene [list $clock_scene $clock_slew_scene] {
    if { ![sta::parasitics_annotated [sta::find_pin [dict get $eco_clock_cell($clock_name) input]] [sta::find_scene $scene]] \
         || [$clock_net wire_capacitance [sta::find_scene $scene] max] <= 0.0 } {
      error "eco_clock: clock net [dict get $eco_clock_cell($clock_name) net] has no parasitics in scene $scene"
    }
  }
}

# Find the port registers of core_clk
# The clocks, resets, test controls and scan inputs are left out, since func holds the test
# controls and the resets are timed to a delay limit only.
set clock_inputs {}
foreach port [all_inputs] {
  if { ![regexp {^(core_clk|ring_clk|core_rst_n|ring_rst_n|test_mode|scan_en|scan_in\[\d+\])$} [get_full_name $port]] } {
    lappend clock_inputs $port
  }
}
set clock_port_pins {}
foreach clock_end [find_timing_paths -from $clock_inputs -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint] {
  if { [$clock_end is_path_delay] || ![$clock_end is_check] } continue
  lappend clock_port_pins [get_full_name [[$clock_end target_clk_path] pin]]
}
foreach pin [get_fanin -to [all_outputs] -flat -startpoints_only] {
  lappend clock_port_pins [get_full_name $pin]
}
set clock_port_pins [lmap name [lsort -unique $clock_port_pins] {
  expr { [info exists eco_clock_sink($name)] ? $name : [continue] }
}]
if { ![llength $clock_port_pins] } {
  error "eco_clock: no port register of core_clk found"
}

# Measure the branches before any swap
eco_clock_measure $clock_scene
set clock_before [eco_clock_report "before"]
set clock_original {}
foreach clock_name [array names eco_clock_cell] {
  dict set clock_original $clock_name [[[dict get $eco_clock_cell($clock_name) inst] getMaster] getName]
}

# Balance in batches
# Each batch tries every other master on the cells of late and of early branches, keeps the one
# that moves each branch furthest towards the window, and swaps the chosen cells together, with
# no two on one path. A cell without a useful master is not tried again.
set clock_barren {}
for { set clock_batch 1 } { $clock_batch <= $clock_batches } { incr clock_batch } {
  lassign [eco_clock_figures [array names eco_clock_sink]] count clock_earliest mean clock_latest spread
  set clock_upper [expr { max($clock_latest_aim, $clock_latest) }]
  set clock_lower [expr { max($clock_latest_aim, min($clock_latest, $clock_upper)) - $clock_skew_aim }]
  if { $clock_latest <= $clock_latest_aim && $clock_earliest >= $clock_lower } {
    puts "eco_clock: batch $clock_batch: window met"
    break
  }
  set clock_choices {}
  foreach clock_name [array names eco_clock_cell] {
    set clock_role [dict get $eco_clock_cell($clock_name) role]
    if { $clock_role ni $clock_roles || [dict exists $clock_barren $clock_name] } continue
    lassign $eco_clock_span($clock_name) early first late last
    set clock_late [expr { $late > $clock_latest_aim }]
    set clock_early [expr { $early < $clock_lower }]
    if { !$clock_late && !$clock_early } continue
    set clock_current [[[dict get $eco_clock_cell($clock_name) inst] getMaster] getName]
    set best {}
    foreach master [dict get $clock_masters [expr { $clock_role eq "gate" ? "gate" : "buffer" }]] {
      if { $master eq $clock_current } continue
      lassign [eco_clock_try $clock_name $master] early_shift late_shift legal
      if { !$legal } continue
      if { $clock_late && !$clock_early } {
        set gain [expr { min(-$late_shift, $late - $clock_latest_aim) }]
        set fits [expr { $early + $early_shift >= min($early, $clock_lower) }]
      } elseif { $clock_early && !$clock_late } {
        set gain [expr { min($early_shift, $clock_lower - $early) }]
        set fits [expr { $late + $late_shift <= $clock_upper }]
      } else {
        set gain [expr { min(-$late_shift, $late - $clock_latest_aim) + min($early_shift, $clock_lower - $early) }]
        set fits [expr { $late_shift <= 0.0 && $early_shift >= 0.0 }]
      }
      if { $fits && $gain >= $clock_least_shift && (![llength $best] || $gain > [lindex $best 0]) } {
        set best [list $gain $clock_name $master $early_shift $late_shift]
      }
    }
    if { [llength $best] } {
      lappend clock_choices $best
    } else {
      dict set clock_barren $clock_name 1
    }
  }

  # Swap the best choices, one on each path
  set clock_taken {}
  set clock_swapped 0
  foreach choice [lsort -real -decreasing -index 0 $clock_choices] {
    lassign $choice gain clock_name master early_shift late_shift
    set clock_chain [eco_clock_ancestors $clock_name]
    set clash [dict exists $clock_taken $clock_name]
    foreach cell $clock_chain {
      if { [dict exists $clock_taken $cell] && [dict get $clock_taken $cell] eq "chosen" } {
        set clash 1
      }
    }
    if { $clash } continue
    foreach cell $clock_chain {
      if { ![dict exists $clock_taken $cell] } {
        dict set clock_taken $cell above
      }
    }
    dict set clock_taken $clock_name chosen
    set clock_inst [dict get $eco_clock_cell($clock_name) inst]
    puts [format "eco_clock: batch %d: %s %s -> %s, earliest %+.3f, latest %+.3f ns" $clock_batch $clock_name \
      [[$clock_inst getMaster] getName] $master $early_shift $late_shift]
    $clock_inst swapMaster [[ord::get_db] findMaster $master]
    incr clock_swapped
  }
  eco_clock_measure $clock_scene
  lassign [eco_clock_figures [array names eco_clock_sink]] count clock_earliest mean clock_latest spread
  puts [format "eco_clock: batch %d: %d swaps, arrival %.3f to %.3f ns, skew %.3f ns (%.0f s)" $clock_batch $clock_swapped \
    $clock_earliest $clock_latest $spread [expr { ([clock milliseconds] - $clock_started) / 1000.0 }]]
  if { $clock_swapped == 0 } {
    break
  }
}

# List the swaps and the predicted figures
set clock_changes 0
foreach clock_name [lsort -dictionary [dict keys $clock_original]] {
  set master [[[dict get $eco_clock_cell($clock_name) inst] getMaster] getName]
  if { $master ne [dict get $clock_original $clock_name] } {
    puts "eco_clock: $clock_name [dict get $clock_original $clock_name] -> $master"
    incr clock_changes
  }
}
lassign [eco_clock_report "after $clock_changes swaps"] clock_latest clock_skew clock_offset clock_over
set clock_misses {}
if { $clock_latest > $clock_insertion_limit } {
  lappend clock_misses [format "insertion delay %.3f ns over %.3f" $clock_latest $clock_insertion_limit]
}
if { $clock_skew > $clock_skew_limit } {
  lappend clock_misses [format "skew %.3f ns over %.3f" $clock_skew $clock_skew_limit]
}
if { $clock_offset > $clock_port_limit } {
  lappend clock_misses [format "port register offset %.3f ns over %.3f" $clock_offset $clock_port_limit]
}
if { [llength $clock_misses] } {
  error "eco_clock: no further swap helps and core_clk still misses its limits: [join $clock_misses {, }]"
}
puts [format "eco_clock: core_clk within %.3f ns insertion delay and %.3f ns skew, by prediction" \
  $clock_insertion_limit $clock_skew_limit]
