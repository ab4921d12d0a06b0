# Repeat the clock backbone nets that one stage cannot drive within the electrical limit
#
# Sourced by the ECO before the clock balance (eco_clock.tcl), after eco_slew.tcl's procedures
# (estimate_nets). A backbone net of the fishbone (driven by the trunk, a spine, a rib or a delay
# cell) whose loads sit together far from its driver cannot be mended by sizing: on run
# eco_cffd478 clk_fishbone_spine_west_rib0, a clkbuf_16 at x = 1,371 um, drove the two rib 0 heads
# at x = 180 um through 1,191 um of wire, 0.885 ns of slew at ss against 0.5 ns (design review
# K1). Such a net gets a clkbuf_16 repeater halfway between its driver and its loads, which then
# hang on the repeater. The repeater is named as a delay cell of the tree, so that the balance
# traces it between the spine and the rib, and may size it like the other delay cells.

proc eco_clock_repeat_centre { iterm } {
  set box [[$iterm getInst] getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc eco_clock_repeat {} {
  set block [ord::get_db_block]
  set scene slow
  # The electrical limit is eco_clock.tcl's (ECO_CLOCK_ELECTRICAL_LIMIT). Only nets over the limit
  # itself are repeated, not those over the balance's guard inside it, since each repeater moves its
  # branch's arrival.
  set limit [expr { [info exists ::env(ECO_CLOCK_ELECTRICAL_LIMIT)] ? $::env(ECO_CLOCK_ELECTRICAL_LIMIT) : 0.5 }]
  # The loads count as together when their box is under this share of their distance from the driver
  set together [expr { [info exists ::env(ECO_CLOCK_REPEAT_TOGETHER)] ? $::env(ECO_CLOCK_REPEAT_TOGETHER) : 0.25 }]
  set master_name sky130_fd_sc_hd__clkbuf_16
  set master [[ord::get_db] findMaster $master_name]
  if { $master eq "NULL" } {
    error "eco_clock_repeat: unknown master $master_name"
  }
  set index 0
  foreach inst [$block getInsts] {
    if { [regexp {^clk_fishbone_delay_(\d+)$} [$inst getName] -> number] } {
      set index [expr { max($index, $number) }]
    }
  }

  set made {}
  foreach inst [$block getInsts] {
    if { ![regexp {^clk_fishbone_(trunk|spine_(west|east)_\S+|rib\d+_(north|south)(_\d+)?|delay_\d+)$} [$inst getName]] } {
      continue
    }
    set output [$inst findITerm X]
    if { $output eq "NULL" || [$output getNet] eq "NULL" } {
      continue
    }
    set net [$output getNet]
    set loads {}
    set worst 0.0
    foreach iterm [$net getITerms] {
      if { $iterm eq $output } {
        continue
      }
      lappend loads $iterm
      set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      foreach vertex [$pin vertices] {
        foreach edge {rise fall} {
          set worst [expr { max($worst, [$vertex slew_scenes_string $edge [list [sta::find_scene $scene]] max 0 5]) }]
        }
      }
    }
    if { $worst <= $limit || ![llength $loads] } {
      continue
    }

    # The loads' box and centre, and their distance from the driver
    set xs {}
    set ys {}
    foreach iterm $loads {
      lassign [eco_clock_repeat_centre $iterm] x y
      lappend xs $x
      lappend ys $y
    }
    set spread [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
    set centre_x [expr { ([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2 }]
    set centre_y [expr { ([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2 }]
    lassign [eco_clock_repeat_centre $output] driver_x driver_y
    set distance [expr { abs($centre_x - $driver_x) + abs($centre_y - $driver_y) }]
    if { $spread > $together * $distance } {
      puts [format "eco_clock_repeat: %s: %.3f ns at %s over %.3f, but its %d loads spread over %.0f um at %.0f um from it; left as it is" \
        [$inst getName] $worst $scene $limit [llength $loads] [ord::dbu_to_microns $spread] [ord::dbu_to_microns $distance]]
      continue
    }

    # The repeater, halfway, with every load moved to its output
    while { [$block findInst "clk_fishbone_delay_[incr index]"] ne "NULL" } {}
    set name "clk_fishbone_delay_$index"
    set repeater [odb::dbInst_create $block $master $name]
    set repeater_net [odb::dbNet_create $block ${name}_out]
    if { $repeater_net eq "NULL" } {
      error "eco_clock_repeat: net ${name}_out exists already"
    }
    $repeater_net setSigType CLOCK
    [$repeater findITerm A] connect $net
    [$repeater findITerm X] connect $repeater_net
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $repeater_net
    }
    $repeater setLocation [expr { ($driver_x + $centre_x) / 2 - [$master getWidth] / 2 }] \
      [expr { ($driver_y + $centre_y) / 2 - [$master getHeight] / 2 }]
    $repeater setPlacementStatus PLACED
    estimate_nets [list [sta::find_net [$net getName]] [sta::find_net [$repeater_net getName]]]
    lappend ::eco_clock_estimated [$net getName] [$repeater_net getName]
    set after 0.0
    foreach iterm [concat $loads [list [$repeater findITerm A]]] {
      set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      foreach vertex [$pin vertices] {
        foreach edge {rise fall} {
          set after [expr { max($after, [$vertex slew_scenes_string $edge [list [sta::find_scene $scene]] max 0 5]) }]
        }
      }
    }
    puts [format "eco_clock_repeat: %s: %.3f ns at %s over %.3f on %d loads %.0f um away; repeater %s at (%.0f, %.0f) um, %.3f ns by estimate" \
      [$inst getName] $worst $scene $limit [llength $loads] [ord::dbu_to_microns $distance] $name \
      [ord::dbu_to_microns [expr { ($driver_x + $centre_x) / 2 }]] [ord::dbu_to_microns [expr { ($driver_y + $centre_y) / 2 }]] $after]
    lappend made $name
  }
  puts "eco_clock_repeat: [llength $made] backbone nets repeated"
  return $made
}

eco_clock_repeat
