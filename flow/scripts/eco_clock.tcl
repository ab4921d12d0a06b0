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
    spine {^clk_fishbone_spine_(west|east)_(inner|outer|rib\d+)$}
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
  global eco_clock_cell eco_clock_sink eco_clock_diode
  array unset eco_clock_cell
  array unset eco_clock_sink
  array unset eco_clock_diode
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
      if { $pin_name eq "DIODE" } {
        if { $parent ne "" } {
          lappend eco_clock_diode($parent) $name
        }
        continue
      }
      set macro [expr { [[$inst getMaster] isBlock] && $pin_name in {clk0 clk1} }]
      if { $macro || [dict exists $registers $name] } {
        set pin [sta::find_pin $name]
        set eco_clock_sink([get_full_name $pin]) [list $parent $pin [expr { $macro ? "macro" : "register" }]]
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
# The port guard needs each register's arrival midway between early and late as well, and their mean.
proc eco_clock_measure { scene } {
  global eco_clock_cell eco_clock_sink eco_clock_time eco_clock_span eco_clock_middle eco_clock_mean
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
  set eco_clock_middle [eco_clock_middles $scene]
  set eco_clock_mean [expr { [tcl::mathop::+ {*}[dict values $eco_clock_middle]] / double([dict size $eco_clock_middle]) }]
}

# Arrival of each register midway between early and late, as sign-off takes it; macros are left out
proc eco_clock_middles { scene } {
  global eco_clock_sink
  set middle {}
  foreach name [array names eco_clock_sink] {
    lassign $eco_clock_sink($name) parent pin kind
    if { $kind ne "register" } continue
    dict set middle $name [expr { ([eco_clock_arrival $pin $scene min] + [eco_clock_arrival $pin $scene max]) / 2 }]
  }
  return $middle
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
  global eco_clock_cell eco_clock_diode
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
    if { [info exists eco_clock_diode($driver)] } {
      lappend pins {*}$eco_clock_diode($driver)
    }
  }
  return [lsort -unique $pins]
}

# Slews under the two guards, in pairs: sinks at the clock slew scene (0 for a tree pin), and every
# pin at the electrical scene
proc eco_clock_guarded { pins } {
  global eco_clock_sink clock_slew_scene clock_electrical_scene
  set slews {}
  foreach name $pins {
    set pin [sta::find_pin $name]
    lappend slews [expr { [info exists eco_clock_sink($name)] ? [eco_clock_slew $pin $clock_slew_scene] : 0.0 }] \
      [eco_clock_slew $pin $clock_electrical_scene]
  }
  return $slews
}

# Register count and port registers below every tree cell
proc eco_clock_below { name } {
  global eco_clock_cell eco_clock_sink eco_clock_below clock_is_port
  if { [info exists eco_clock_below($name)] } {
    return $eco_clock_below($name)
  }
  set count 0
  set ports {}
  foreach sink [dict get $eco_clock_cell($name) sinks] {
    if { [lindex $eco_clock_sink($sink) 2] eq "register" } {
      incr count
    }
    if { [dict exists $clock_is_port $sink] } {
      lappend ports $sink
    }
  }
  foreach child [dict get $eco_clock_cell($name) children] {
    lassign [eco_clock_below $child] child_count child_ports
    incr count $child_count
    lappend ports {*}$child_ports
  }
  set eco_clock_below($name) [list $count $ports]
  return $eco_clock_below($name)
}

# Worst distance of a port register from the mean, after the shifts given and those of the batch so far
proc eco_clock_port_worst { port_shift mean_shift } {
  global eco_clock_middle eco_clock_mean clock_port_pins clock_batch_port clock_batch_mean
  set mean [expr { $eco_clock_mean + $clock_batch_mean + $mean_shift }]
  set worst 0.0
  foreach name $clock_port_pins {
    set middle [dict get $eco_clock_middle $name]
    if { [dict exists $clock_batch_port $name] } {
      set middle [expr { $middle + [dict get $clock_batch_port $name] }]
    }
    if { [dict exists $port_shift $name] } {
      set middle [expr { $middle + [dict get $port_shift $name] }]
    }
    set worst [expr { max($worst, abs($middle - $mean)) }]
  }
  return $worst
}

# Arrival change of a cell's earliest and latest sink under another master, its port registers'
# change and the mean's, and whether the guards hold; the old master is put back
proc eco_clock_try { name master } {
  global eco_clock_cell eco_clock_sink eco_clock_span eco_clock_middle clock_scene clock_slew_aim \
    clock_electrical_guard clock_latest_aim clock_lower clock_port_allowed clock_register_count
  set inst [dict get $eco_clock_cell($name) inst]
  set old [$inst getMaster]
  lassign $eco_clock_span($name) earliest first latest last
  set parent [dict get $eco_clock_cell($name) parent]
  lassign $eco_clock_span($parent) parent_earliest parent_first parent_latest parent_last
  lassign [eco_clock_below $name] registers ports
  set pins [eco_clock_watched $name]
  set before [eco_clock_guarded $pins]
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

  # Hold the sinks to the clock slew limit and every pin to the electrical guard, or to its old slew where it was over
  foreach {sink_slew slew} [eco_clock_guarded $pins] {sink_was was} $before {
    if { $sink_slew > max($clock_slew_aim, $sink_was) + 1e-4 || $slew > max($clock_electrical_guard, $was) + 1e-4 } {
      set legal 0
      break
    }
  }

  # Estimate the mean's shift from the cell's registers, and measure its port registers
  set port_shift {}
  foreach port $ports {
    set pin [lindex $eco_clock_sink($port) 1]
    dict set port_shift $port [expr { ([eco_clock_arrival $pin $clock_scene min] + [eco_clock_arrival $pin $clock_scene max]) / 2 \
      - [dict get $eco_clock_middle $port] }]
  }
  set mean_shift [expr { ($early_shift + $late_shift) / 2 * $registers / double($clock_register_count) }]
  if { $legal && [eco_clock_port_worst $port_shift $mean_shift] > $clock_port_allowed + 1e-4 } {
    set legal 0
  }
  $inst swapMaster $old
  return [list $early_shift $late_shift $legal $port_shift $mean_shift]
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

# Worst distance of a port register from the mean of every core_clk register in one scene
proc eco_clock_port_offset { scene } {
  global clock_port_pins
  set middle [eco_clock_middles $scene]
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
  return [list $mean $worst $worst_pin [dict get $middle $worst_pin]]
}

# Worst slew and the count over a limit
proc eco_clock_slew_count { pins scene limit } {
  set over 0
  set worst 0.0
  set worst_pin ""
  foreach name $pins {
    set slew [eco_clock_slew [sta::find_pin $name] $scene]
    if { $slew > $limit } {
      incr over
    }
    if { $slew > $worst } {
      set worst $slew
      set worst_pin $name
    }
  }
  return [list $over $worst $worst_pin]
}

proc eco_clock_report { stage } {
  global eco_clock_cell eco_clock_sink eco_clock_diode clock_port_pins clock_scene clock_report_scenes \
    clock_slew_scene clock_slew_limit clock_electrical_scene clock_electrical_limit clock_electrical_guard
  lassign [eco_clock_figures [array names eco_clock_sink]] count earliest mean latest skew
  puts [format "eco_clock: %s: %d sinks at %s, arrival %.3f to %.3f ns, mean %.3f, skew %.3f ns" \
    $stage $count $clock_scene $earliest $latest $mean $skew]
  set sink_latest $latest

  # Port registers at each corner
  set port_worst 0.0
  foreach scene $clock_report_scenes {
    lassign [eco_clock_port_offset $scene] all_mean offset offset_pin offset_arrival
    puts [format "eco_clock: %s: %d port registers at %s, at most %.3f ns from the register mean %.3f (%s at %.3f)" \
      $stage [llength $clock_port_pins] $scene $offset $all_mean $offset_pin $offset_arrival]
    set port_worst [expr { max($port_worst, $offset) }]
  }

  # Sink slew against the clock slew limit
  set registers {}
  set macros {}
  foreach name [array names eco_clock_sink] {
    if { [lindex $eco_clock_sink($name) 2] eq "register" } {
      lappend registers $name
    } else {
      lappend macros $name
    }
  }
  lassign [eco_clock_slew_count $registers $clock_slew_scene $clock_slew_limit] register_over worst worst_pin
  lassign [eco_clock_slew_count $macros $clock_slew_scene $clock_slew_limit] macro_over macro_worst macro_pin
  puts [format "eco_clock: %s: clock slew at %s %.3f ns at most (%s), %d of %d register and %d of %d macro clock pins over %.3f ns" \
    $stage $clock_slew_scene $worst $worst_pin $register_over [llength $registers] $macro_over [llength $macros] $clock_slew_limit]

  # Every clock pin against the electrical limit
  set pins [array names eco_clock_sink]
  foreach name [array names eco_clock_cell] {
    lappend pins [dict get $eco_clock_cell($name) input]
  }
  foreach name [array names eco_clock_diode] {
    lappend pins {*}$eco_clock_diode($name)
  }
  lassign [eco_clock_slew_count $pins $clock_electrical_scene $clock_electrical_limit] electrical_over worst worst_pin
  lassign [eco_clock_slew_count $pins $clock_electrical_scene $clock_electrical_guard] guard_over
  puts [format "eco_clock: %s: slew at %s %.3f ns at most (%s), %d of %d clock pins over %.3f ns and %d over %.3f ns" \
    $stage $clock_electrical_scene $worst $worst_pin $electrical_over [llength $pins] $clock_electrical_limit \
    $guard_over $clock_electrical_guard]
  return [list $sink_latest $skew $port_worst [expr { $register_over + $macro_over }] $electrical_over]
}

# Read the limits
set clock_scene [eco_clock_setting ECO_CLOCK_SCENE slow]
set clock_slew_scene [eco_clock_setting ECO_CLOCK_SLEW_SCENE typical]
set clock_electrical_scene [eco_clock_setting ECO_CLOCK_ELECTRICAL_SCENE slow]
set clock_insertion_limit [eco_clock_setting ECO_CLOCK_INSERTION_LIMIT 3.5]
set clock_skew_limit [eco_clock_setting ECO_CLOCK_SKEW_LIMIT 0.6]
set clock_port_limit [eco_clock_setting ECO_CLOCK_PORT_LIMIT 0.5]
set clock_slew_limit [eco_clock_setting ECO_CLOCK_SLEW_LIMIT 0.150]
# The swaps and the split hold the sinks to an aim inside the limit, because the ECO's route moves
# the slews again: on run eco_cffd478 runs held to 0.150 ns before the route read up to 0.1557 ns after it.
set clock_slew_aim [eco_clock_setting ECO_CLOCK_SLEW_AIM 0.140]
set clock_electrical_limit [eco_clock_setting ECO_CLOCK_ELECTRICAL_LIMIT 0.5]
set clock_electrical_margin [eco_clock_setting ECO_CLOCK_ELECTRICAL_MARGIN 0.05]
set clock_electrical_guard [expr { $clock_electrical_limit * (1.0 - $clock_electrical_margin) }]
# The aims sit inside the limits because the ECO's incremental route moves the arrivals again
set clock_latest_aim [eco_clock_setting ECO_CLOCK_LATEST_AIM 3.40]
set clock_skew_aim [eco_clock_setting ECO_CLOCK_SKEW_AIM 0.50]
set clock_port_aim [eco_clock_setting ECO_CLOCK_PORT_AIM 0.45]
set clock_batches [eco_clock_setting ECO_CLOCK_BATCHES 12]
set clock_least_shift 0.003
set clock_masters [dict create \
  buffer {sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  gate {sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_4}]
foreach master [concat {*}[dict values $clock_masters]] {
  if { [[ord::get_db] findMaster $master] eq "NULL" } {
    error "eco_clock: unknown master $master"
  }
}
# The trunk and spines feed every branch and have no larger master left, so they stay as built
set clock_roles [eco_clock_setting ECO_CLOCK_ROLES {rib delay tap gate run}]
# The ECO sets this to fail, so that a miss is reported and the run goes on to sign-off
if { ![info exists clock_on_miss] } {
  set clock_on_miss error
}
set clock_started [clock milliseconds]
foreach scene [list $clock_scene $clock_slew_scene $clock_electrical_scene] {
  if { [sta::find_scene $scene] eq "NULL" } {
    error "eco_clock: no scene $scene"
  }
}
set clock_report_scenes [lsort -unique [list $clock_scene $clock_slew_scene $clock_electrical_scene]]
foreach scene {fast} {
  if { [sta::find_scene $scene] ne "NULL" && $scene ni $clock_report_scenes } {
    lappend clock_report_scenes $scene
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

# Check that every tree net has extracted parasitics in the scenes of the guards
# The nets of the backbone repeaters (eco_clock_repeat.tcl) carry its estimate instead.
if { ![info exists ::eco_clock_estimated] } {
  set ::eco_clock_estimated {}
}
foreach clock_name [array names eco_clock_cell] {
  set clock_input_net [[sta::sta_to_db_pin [sta::find_pin [dict get $eco_clock_cell($clock_name) input]]] getNet]
  if { [dict get $eco_clock_cell($clock_name) net] in $::eco_clock_estimated \
       || ($clock_input_net ne "NULL" && [$clock_input_net getName] in $::eco_clock_estimated) } continue
  set clock_net [sta::find_net [dict get $eco_clock_cell($clock_name) net]]
  foreach scene [lsort -unique [list $clock_scene $clock_slew_scene $clock_electrical_scene]] {
    if { ![sta::parasitics_annotated [sta::find_pin [dict get $eco_clock_cell($clock_name) input]] [sta::find_scene $scene]] \
         || [$clock_net wire_capacitance [sta::find_scene $scene] max] <= 0.0 } {
      error "eco_clock: clock net [dict get $eco_clock_cell($clock_name) net] has no parasitics in scene $scene"
    }
  }
}

# Find the port registers of core_clk as sign-off does in func
# The flow reads the constraints with the test controls free, which would time scan_en to every
# scan flop, so they are held at 0 while the paths are found. The resets carry a delay limit and drop out.
set clock_test_ports [get_ports {test_mode scan_en}]
set_case_analysis 0 $clock_test_ports
set clock_inputs {}
set clock_iterator [[sta::top_instance] pin_iterator]
while { [$clock_iterator has_next] } {
  set pin [$clock_iterator next]
  if { [sta::pin_direction $pin] in {input bidirect} && ![sta::is_clock_src $pin] } {
    lappend clock_inputs $pin
  }
}
$clock_iterator finish
set clock_port_pins {}
foreach clock_end [find_timing_paths -from $clock_inputs -path_delay max -group_path_count 10000000] {
  if { ![$clock_end is_path_delay] && ([$clock_end is_check] || [$clock_end is_latch_check]) } {
    lappend clock_port_pins [get_full_name [[$clock_end target_clk_path] pin]]
  }
}
set clock_outputs {}
foreach clock_end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 10000000] {
  if { [$clock_end is_output_delay] && ![sta::is_clock [$clock_end pin]] } {
    lappend clock_outputs [$clock_end pin]
  }
}
foreach pin [get_fanin -to $clock_outputs -flat -startpoints_only] {
  lappend clock_port_pins [get_full_name $pin]
}
unset_case_analysis $clock_test_ports
set clock_port_pins [lmap name [lsort -unique $clock_port_pins] {
  expr { [info exists eco_clock_sink($name)] && [lindex $eco_clock_sink($name) 2] eq "register" ? $name : [continue] }
}]
if { ![llength $clock_port_pins] } {
  error "eco_clock: no port register of core_clk found"
}
set clock_is_port [dict create {*}[concat {*}[lmap name $clock_port_pins { list $name 1 }]]]
set clock_register_count 0
foreach name [array names eco_clock_sink] {
  if { [lindex $eco_clock_sink($name) 2] eq "register" } {
    incr clock_register_count
  }
}
array unset eco_clock_below
puts "eco_clock: [llength $clock_port_pins] port registers of core_clk ([format %.0f [expr { ([clock milliseconds] - $clock_started) / 1000.0 }]] s)"

# Measure the branches before any swap
eco_clock_measure $clock_scene
set clock_before [eco_clock_report "before"]

# Pad the early branches with clock buffers before the balance
# Swaps alone cannot delay a branch far enough: on run clean_246d5f9 the balance left 67 sinks under
# the 0.6 ns window that ended at its latest sink, 65 of them ungated port registers of u_ul_ingress
# and u_dl_egress behind taps whose masters had no slower choice inside the slew aim, and on run
# clean_7d1395d it ended at 2.634 ns with the same sinks. As the tree stage does on its trial route, a
# clkbuf_2 goes in front of the highest rib, tap or clock gate whose sinks all lie early: its
# earliest sink more than half a step under the window and its latest at least a step under the
# latest sink. The new cell sits on the pin that it takes over, for the ECO's legalization.
# Only the new cell's own net gets eco_slew.tcl's estimate. The parent net keeps its extraction:
# OpenSTA turns the pin that leaves it into a node of its wires, and the new input pin reads the
# driver's arrival and slew, without the wire to that point. On clean_7d1395d's second-round database
# (a probe at 4 threads) a clkbuf_2 in front of clk_fishbone_rib7_north_tap4_run moved its sinks from
# 2.666 to 2.820 ns, and its input read 0.018 ns before the pin it replaced. An earlier version gave
# the parent net the estimate as well, and on clean_246d5f9's flow database (make eco-clock-trial)
# that estimate of a long backbone net put 0.689 ns of slew on clk_fishbone_delay_29/A and the
# balance after it ended at 0.859 ns of skew.
# Trace and measure the tree again after cells came in or out, and give its figures
proc eco_clock_retrace {} {
  eco_clock_trace
  array unset ::eco_clock_below
  eco_clock_measure $::clock_scene
  return [eco_clock_figures [array names ::eco_clock_sink]]
}

# The cells of a dict's keys that have no ancestor among its keys
proc eco_clock_highest { fits } {
  set highest {}
  foreach name [dict keys $fits] {
    set higher 0
    foreach above [lrange [eco_clock_ancestors $name] 1 end] {
      if { [dict exists $fits $above] } {
        set higher 1
        break
      }
    }
    if { !$higher } {
      lappend highest $name
    }
  }
  return $highest
}

proc eco_clock_pad_fits { name lower upper step } {
  lassign $::eco_clock_span($name) early first late last
  return [expr { [dict get $::eco_clock_cell($name) role] in {rib tap gate} && $early < $lower - $step / 2 && $late + $step <= $upper }]
}

proc eco_clock_pad { name } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_2]
  set index 0
  foreach inst [$block getInsts] {
    if { [regexp {^clk_fishbone_delay_(\d+)$} [$inst getName] -> number] } {
      set index [expr { max($index, $number) }]
    }
  }
  set cell [dict get $::eco_clock_cell($name) inst]
  set pin [sta::sta_to_db_pin [sta::find_pin [dict get $::eco_clock_cell($name) input]]]
  set net [$pin getNet]
  set delay_name "clk_fishbone_delay_[incr index]"
  set delay [odb::dbInst_create $block $master $delay_name]
  set delay_net [odb::dbNet_create $block ${delay_name}_out]
  if { $delay eq "NULL" || $delay_net eq "NULL" } {
    error "eco_clock: cannot make $delay_name in front of $name"
  }
  $delay_net setSigType CLOCK
  $pin disconnect
  $pin connect $delay_net
  [$delay findITerm A] connect $net
  [$delay findITerm X] connect $delay_net
  lassign [$cell getLocation] x y
  $delay setLocation $x $y
  $delay setOrient [$cell getOrient]
  $delay setPlacementStatus PLACED
  estimate_nets [list [sta::find_net [$delay_net getName]]]
  lappend ::eco_clock_estimated [$delay_net getName]
  lappend ::eco_clock_kept [$net getName]
  return $delay_name
}

set clock_pad_step [eco_clock_setting ECO_CLOCK_PAD_STEP 0.17]
set clock_pad_rounds [expr { $clock_batches > 0 ? [eco_clock_setting ECO_CLOCK_PAD_ROUNDS 2] : 0 }]
set clock_padded {}
for { set clock_pad_round 1 } { $clock_pad_round <= $clock_pad_rounds } { incr clock_pad_round } {
  lassign [eco_clock_figures [array names eco_clock_sink]] count clock_earliest mean clock_latest spread
  set clock_upper [expr { max($clock_latest_aim, $clock_latest) }]
  set clock_lower [expr { $clock_upper - $clock_skew_aim }]
  set clock_fits {}
  foreach clock_name [array names eco_clock_cell] {
    if { [eco_clock_pad_fits $clock_name $clock_lower $clock_upper $clock_pad_step] } {
      dict set clock_fits $clock_name 1
    }
  }
  set clock_pads [eco_clock_highest $clock_fits]
  foreach clock_name [lsort $clock_pads] {
    lassign $eco_clock_span($clock_name) early first late last
    set clock_delay [eco_clock_pad $clock_name]
    lappend clock_padded $clock_delay
    puts [format "eco_clock: pad %d: %s in front of %s %s, its sinks %.3f to %.3f ns" $clock_pad_round $clock_delay \
      [dict get $eco_clock_cell($clock_name) role] $clock_name $early $late]
  }
  if { ![llength $clock_pads] } {
    break
  }
  lassign [eco_clock_retrace] count clock_earliest mean clock_latest spread
  puts [format "eco_clock: pad %d: %d delay cells, arrival %.3f to %.3f ns, skew %.3f ns" $clock_pad_round \
    [llength $clock_pads] $clock_earliest $clock_latest $spread]
}

# Take out the pads that late branches carry
# The tree stage pads branches on its trial route, and the route can make a padded branch the
# latest. On run clean_7d1395d's ECO the latest sinks, one run of u_config_sync eq_taps on rib 2
# north, lay behind two clkbuf_2 pads of the tree stage (clk_fishbone_delay_3, 0.253 ns, and
# clk_fishbone_delay_83, 0.277 ns, at ss on the first round's extraction of the run that followed it),
# which the balance, by sizing, cannot take out. A pad (a delay cell with one load besides antenna
# diodes) comes out where the latest sink below it lies after the latest aim and its earliest sink,
# less the pad's own delay, stays inside the window that the aims set. On run run12 the latest sinks
# (u_mul_ul acc, 3.529 ns at ss on the first round's extraction) lay under rib 4 south 1, behind five
# tree-stage pads, while other sinks of that rib lay before the aim; a rule that took out only pads
# whose every sink lay after the aim left them, and the balance's sizing ended 0.022 ns over the
# limit. No pad comes out where it would take a port register further from the mean than the port
# aim, or than the round found it where it was further. Its load and diodes join its input net, which
# keeps its extraction as a pad's parent does. The highest such pad on a path goes first, and the
# tree is measured again between rounds.
proc eco_clock_unpad_delay { name } {
  set entry $::eco_clock_cell($name)
  if { [dict get $entry role] ne "delay" || [llength [dict get $entry children]] != 1 || [llength [dict get $entry sinks]] } {
    return ""
  }
  set inst [dict get $entry inst]
  set loads 0
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if { ![$iterm isOutputSignal] && [[$iterm getMTerm] getName] ne "DIODE" } {
      incr loads
    }
  }
  if { $loads != 1 } {
    return ""
  }
  set before [eco_clock_arrival [sta::find_pin "[$inst getName]/A"] $::clock_scene]
  set after [eco_clock_arrival [sta::find_pin "[$inst getName]/X"] $::clock_scene]
  if { $before eq "" || $after eq "" } {
    return ""
  }
  return [expr { $after - $before }]
}

proc eco_clock_unpad { name } {
  set block [ord::get_db_block]
  set inst [dict get $::eco_clock_cell($name) inst]
  set input [$inst findITerm A]
  set output [$inst findITerm X]
  set net [$input getNet]
  set out_net [$output getNet]
  set moved {}
  foreach iterm [$out_net getITerms] {
    if { ![$iterm isOutputSignal] } {
      lappend moved $iterm
    }
  }
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $net
  }
  $input disconnect
  $output disconnect
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
  lappend ::eco_clock_kept [$net getName]
}

set clock_unpad_rounds [expr { $clock_batches > 0 ? [eco_clock_setting ECO_CLOCK_UNPAD_ROUNDS 2] : 0 }]
set clock_unpadded {}
for { set clock_unpad_round 1 } { $clock_unpad_round <= $clock_unpad_rounds } { incr clock_unpad_round } {
  set clock_lower [expr { $clock_latest_aim - $clock_skew_aim }]
  set clock_batch_port {}
  set clock_batch_mean 0.0
  set clock_port_allowed [expr { max($clock_port_aim, [eco_clock_port_worst {} 0.0]) }]
  set clock_fits {}
  foreach clock_name [array names eco_clock_cell] {
    lassign $eco_clock_span($clock_name) early first late last
    if { $late <= $clock_latest_aim } continue
    set clock_step [eco_clock_unpad_delay $clock_name]
    if { $clock_step ne "" && $early - $clock_step >= $clock_lower } {
      dict set clock_fits $clock_name $clock_step
    }
  }
  set clock_unpads {}
  foreach clock_name [lsort [eco_clock_highest $clock_fits]] {
    set clock_step [dict get $clock_fits $clock_name]
    lassign [eco_clock_below $clock_name] registers ports
    set port_shift {}
    foreach port $ports {
      dict set port_shift $port [expr { -$clock_step }]
    }
    set mean_shift [expr { -$clock_step * $registers / double($clock_register_count) }]
    if { [eco_clock_port_worst $port_shift $mean_shift] > $clock_port_allowed + 1e-4 } {
      puts [format "eco_clock: unpad %d: %s left, a port register would go %.3f ns from the mean" $clock_unpad_round \
        $clock_name [eco_clock_port_worst $port_shift $mean_shift]]
      continue
    }
    set clock_batch_mean [expr { $clock_batch_mean + $mean_shift }]
    dict for {port shift} $port_shift {
      dict set clock_batch_port $port [expr { ([dict exists $clock_batch_port $port] ? [dict get $clock_batch_port $port] : 0.0) + $shift }]
    }
    lappend clock_unpads $clock_name
  }
  set clock_batch_port {}
  set clock_batch_mean 0.0
  foreach clock_name $clock_unpads {
    lassign $eco_clock_span($clock_name) early first late last
    puts [format "eco_clock: unpad %d: %s (%s, %.3f ns) taken out, its sinks %.3f to %.3f ns" $clock_unpad_round $clock_name \
      [[[dict get $eco_clock_cell($clock_name) inst] getMaster] getName] [dict get $clock_fits $clock_name] $early $late]
    eco_clock_unpad $clock_name
    lappend clock_unpadded $clock_name
  }
  if { ![llength $clock_unpads] } {
    break
  }
  lassign [eco_clock_retrace] count clock_earliest mean clock_latest spread
  puts [format "eco_clock: unpad %d: %d pads taken out, arrival %.3f to %.3f ns, skew %.3f ns" $clock_unpad_round \
    [llength $clock_unpads] $clock_earliest $clock_latest $spread]
}
if { [llength $clock_padded] || [llength $clock_unpadded] } {
  set clock_before [eco_clock_report "after [llength $clock_padded] delay cells added and [llength $clock_unpadded] taken out"]
}
set clock_original {}
foreach clock_name [array names eco_clock_cell] {
  dict set clock_original $clock_name [[[dict get $eco_clock_cell($clock_name) inst] getMaster] getName]
}

# Balance in batches
# Each batch tries every other master on the cells of late and of early branches, keeps the one
# that moves each branch furthest towards the window, and swaps the chosen cells together, with
# no two on one path. A cell without a useful master is not tried again. No swap may take a port
# register further from the mean than the aim, or than the batch found it where it was further.
set clock_barren {}
for { set clock_batch 1 } { $clock_batch <= $clock_batches } { incr clock_batch } {
  set clock_batch_port {}
  set clock_batch_mean 0.0
  set clock_port_allowed [expr { max($clock_port_aim, [eco_clock_port_worst {} 0.0]) }]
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
      lassign [eco_clock_try $clock_name $master] early_shift late_shift legal port_shift mean_shift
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
        set best [list $gain $clock_name $master $early_shift $late_shift $port_shift $mean_shift]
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
    lassign $choice gain clock_name master early_shift late_shift port_shift mean_shift
    set clock_chain [eco_clock_ancestors $clock_name]
    set clash [dict exists $clock_taken $clock_name]
    foreach cell $clock_chain {
      if { [dict exists $clock_taken $cell] && [dict get $clock_taken $cell] eq "chosen" } {
        set clash 1
      }
    }
    if { $clash || [eco_clock_port_worst $port_shift $mean_shift] > $clock_port_allowed + 1e-4 } continue

    # Add the swap's port register and mean shifts to the batch's
    set clock_batch_mean [expr { $clock_batch_mean + $mean_shift }]
    dict for {port shift} $port_shift {
      dict set clock_batch_port $port [expr { ([dict exists $clock_batch_port $port] ? [dict get $clock_batch_port $port] : 0.0) + $shift }]
    }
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
  set clock_batch_port {}
  set clock_batch_mean 0.0
  puts [format "eco_clock: batch %d: %d swaps, arrival %.3f to %.3f ns, skew %.3f ns, port registers %.3f ns from the mean (%.0f s)" \
    $clock_batch $clock_swapped $clock_earliest $clock_latest $spread [eco_clock_port_worst {} 0.0] \
    [expr { ([clock milliseconds] - $clock_started) / 1000.0 }]]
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
lassign [eco_clock_report "after $clock_changes swaps"] clock_latest clock_skew clock_offset clock_over clock_electrical_over
set clock_misses {}
if { $clock_latest > $clock_insertion_limit } {
  lappend clock_misses [format "latest sink %.3f ns over %.3f" $clock_latest $clock_insertion_limit]
}
if { $clock_skew > $clock_skew_limit } {
  lappend clock_misses [format "skew %.3f ns over %.3f" $clock_skew $clock_skew_limit]
}
if { $clock_offset > $clock_port_limit } {
  lappend clock_misses [format "port registers %.3f ns from the mean, over %.3f" $clock_offset $clock_port_limit]
}
if { $clock_over } {
  lappend clock_misses [format "%d sinks over %.3f ns slew at %s" $clock_over $clock_slew_limit $clock_slew_scene]
}
if { $clock_electrical_over } {
  lappend clock_misses [format "%d clock pins over %.3f ns slew at %s" $clock_electrical_over $clock_electrical_limit $clock_electrical_scene]
}
if { [llength $clock_misses] } {
  set clock_message "core_clk misses its limits after $clock_changes swaps, by prediction: [join $clock_misses {, }]"
  if { $clock_on_miss ne "fail" } {
    error "eco_clock: $clock_message"
  }
  puts "eco_clock: FAIL $clock_message"
} else {
  puts [format "eco_clock: core_clk within its limits after %d swaps, by prediction" $clock_changes]
}
