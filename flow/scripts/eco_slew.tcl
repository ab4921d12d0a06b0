# Slew repair on the extracted parasitics

set slew_margin [expr { [info exists ::env(ECO_SLEW_MARGIN)] ? $::env(ECO_SLEW_MARGIN) : 10 }]
set slew_passes [expr { [info exists ::env(ECO_SLEW_PASSES)] ? $::env(ECO_SLEW_PASSES) : 4 }]
set slew_buffers [expr { [info exists ::env(ECO_SLEW_BUFFERS)] ? $::env(ECO_SLEW_BUFFERS) \
  : "sky130_fd_sc_hd__buf_8 sky130_fd_sc_hd__buf_16" }]
set slew_group [expr { [info exists ::env(ECO_SLEW_GROUP)] ? $::env(ECO_SLEW_GROUP) : 16 }]
set slew_clock_buffers "sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16"
set slew_scene slow
# Routed wire against the half-perimeter estimate: on the database of run round3_246d5f9 (a third
# round of the ECO of commit 246d5f9 on run clean_246d5f9), the extracted wire capacitance of the
# 14,596 nets of 2 to 6 pins and 50 to 400 um of half-perimeter read 1.03 times the estimate in the
# median and 1.37 to 1.39 times at the 95th percentile. The three nets still over the limit there
# read 1.21 to 1.31, and their buffers had passed the estimate with its 10% margin. Each estimated
# net is therefore taken as this many times its half-perimeter, in resistance and capacitance alike.
set slew_detour [expr { [info exists ::env(ECO_SLEW_DETOUR)] ? $::env(ECO_SLEW_DETOUR) : 1.4 }]
set slew_fraction [expr { 1.0 - $slew_margin / 100.0 }]
# The slowest input of a driver that stays over its threshold is brought under this fraction of it
set slew_input_aim [expr { [info exists ::env(ECO_SLEW_INPUT_AIM)] ? $::env(ECO_SLEW_INPUT_AIM) : 0.6 }]

# Check the buffer masters
foreach name [concat $slew_buffers $slew_clock_buffers] {
  if { [get_lib_cells -quiet */$name] eq "" || [[ord::get_db] findMaster $name] eq "NULL" } {
    error "eco_slew: unknown buffer master $name"
  }
}

# List the pins of a scene whose slew is over a fraction of their limit, worst first
# The report is sorted by slack, so it is read in growing blocks until a pin passes.
proc slew_pins { fraction { scene "" } } {
  if { $scene eq "" } {
    set scene $::slew_scene
  }
  set count 2000
  while { 1 } {
    sta::redirect_string_begin
    report_check_types -max_slew -scenes $scene -max_count $count -digits 4
    set lines [split [sta::redirect_string_end] "\n"]
    set pins {}
    set rows 0
    set passed 0
    foreach line $lines {
      if { ![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)} $line -> pin limit slew slack] } {
        continue
      }
      incr rows
      if { $slew > $fraction * $limit } {
        lappend pins $pin $slew
      } else {
        set passed 1
      }
    }
    if { $passed || $rows < $count } {
      return $pins
    }
    set count [expr { $count * 4 }]
  }
}

proc worst_net_slew { net } {
  set worst 0.0
  foreach pin [get_pins -of_objects $net] {
    set worst [expr { max($worst, [get_property $pin slew_max]) }]
  }
  return $worst
}

proc slew_report { stage } {
  set figures {}
  foreach scene {slow fast} {
    lappend figures [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
  }
  set misses [expr { [llength [slew_pins 1.0]] / 2 }]
  set near [expr { [llength [slew_pins $::slew_fraction]] / 2 }]
  puts [format "eco_slew: %s: %d pins over the slew limit at %s, %d over %.0f%% of it,\
    setup WNS %.3f ns (slow) %.3f ns (fast), hold WNS %.3f ns (slow) %.3f ns (fast)" \
    $stage $misses $::slew_scene $near [expr { 100 * $::slew_fraction }] \
    [lindex $figures 0] [lindex $figures 2] [lindex $figures 1] [lindex $figures 3]]

  # Count the typical scene too where it has its own SPEF
  if { [info exists ::env(ECO_SPEF_TYPICAL)] && $::env(ECO_SPEF_TYPICAL) ne "" } {
    puts [format "eco_slew: %s: %d pins over the slew limit at typical, %d over %.0f%% of it" $stage \
      [expr { [llength [slew_pins 1.0 typical]] / 2 }] \
      [expr { [llength [slew_pins $::slew_fraction typical]] / 2 }] [expr { 100 * $::slew_fraction }]]
  }
}

# Larger sizes of the same cell family, smallest first
# Drive-1 cells and the flow's don't-use cells are left out, and every size must keep the ports.
proc larger_sizes { cell } {
  if { ![regexp {^(.*)_([0-9]+)$} [$cell name] -> family size] } {
    return {}
  }
  set sizes {}
  foreach other [get_lib_cells -quiet [[$cell liberty_library] name]/${family}_*] {
    if { ![regexp {_([0-9]+)$} [$other name] -> other_size] || $other_size <= max($size, 1) \
         || [$other name] in $::env(DONT_USE_CELLS) || [[ord::get_db] findMaster [$other name]] eq "NULL" \
         || ![sta::equiv_cell_ports $cell $other] } {
      continue
    }
    lappend sizes [list $other_size [$other name]]
  }
  return [lmap entry [lsort -integer -index 0 $sizes] { lindex $entry 1 }]
}

# Estimate the parasitics of nets whose pins changed, from their placement
# The estimator drops a net's SPEF but its own estimate does not reach STA in this session (the
# wire capacitance stays zero), so each net is given a pi model instead, from the half-perimeter
# of its pins, times the detour factor, on the signal layers' resistance and capacitance of each
# scene. The model includes the pin capacitance, as STA expects.
# Half-perimeter of the centres of a net's cells, in um
proc pins_span { net } {
  set xs {}
  set ys {}
  foreach pin [get_pins -of_objects $net] {
    set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
    lappend xs [expr { ([$box xMin] + [$box xMax]) / 2.0 }]
    lappend ys [expr { ([$box yMin] + [$box yMax]) / 2.0 }]
  }
  if { [llength $xs] < 2 } {
    return 0.0
  }
  return [ord::dbu_to_microns [expr { round([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) }]]
}

proc estimate_nets { nets } {
  est::set_parasitics_src placement
  foreach net $nets {
    est::estimate_parasitic_net [lindex $net 0]
  }
  est::set_parasitics_src detailed_routing

  foreach net $nets {
    set driver {}
    set loads {}
    foreach pin [get_pins -of_objects $net] {
      if { [get_property $pin direction] eq "output" } {
        set driver $pin
      } else {
        lappend loads $pin
      }
    }
    set length [expr { $::slew_detour * [pins_span $net] }]
    foreach scene [sta::scenes] {
      set resistance [expr { [est::wire_signal_resistance $scene] * 1e-9 * $length }]
      set capacitance [expr { [est::wire_signal_capacitance $scene] * 1e6 * $length }]
      set pin_cap [expr { [sta::Net_pin_capacitance [lindex $net 0] $scene max] * 1e12 }]
      sta::set_cmd_scene $scene
      sta::set_pi_model [get_full_name $driver] [expr { max($capacitance / 6.0, 1e-6) }] \
        [expr { max(0.48 * $resistance, 1e-6) }] [expr { 5.0 * $capacitance / 6.0 + $pin_cap }]
      foreach load $loads {
        sta::set_elmore [get_full_name $driver] [get_full_name $load] \
          [expr { max($resistance * ($capacitance / 2.0 + $pin_cap), 1e-6) }]
      }
    }
  }
  sta::set_cmd_scene [sta::find_scene $::slew_scene]
}

# Split loads into groups of at most slew_group pins, halving the longer side of their box each time
proc split_loads { loads } {
  if { [llength $loads] <= $::slew_group } {
    return [list $loads]
  }
  set xs [lmap load $loads { lindex $load 1 }]
  set ys [lmap load $loads { lindex $load 2 }]
  set index [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2 }]
  set sorted [lsort -real -index $index $loads]
  set half [expr { [llength $sorted] / 2 }]
  return [concat [split_loads [lrange $sorted 0 [expr { $half - 1 }]]] [split_loads [lrange $sorted $half end]]]
}

# Place buffers a fraction of the way from the driver to their groups' centres
# The detailed placement of the ECO legalizes them with the other changed cells.
proc place_buffers { buffers nets driver_x driver_y fraction } {
  foreach entry $buffers {
    lassign $entry name buffer buffer_net inst x y
    set master [$inst getMaster]
    $inst setLocation [expr { round($driver_x + $fraction * ($x - $driver_x) - [$master getWidth] / 2.0) }] \
      [expr { round($driver_y + $fraction * ($y - $driver_y) - [$master getHeight] / 2.0) }]
    $inst setPlacementStatus PLACED
  }
  estimate_nets $nets
  return [tcl::mathfunc::max {*}[lmap net $nets { worst_net_slew $net }]]
}

# Buffer the loads over the threshold, in groups, each buffer at its group's centre
# Every load goes to the buffers when the driver pin itself is over the threshold.
# The cells and nets are made directly: the resizer's insert_buffer legalizes through the detailed
# placer, which has no grid in this session and stops with a floating-point exception.
proc buffer_far_loads { net driver threshold } {
  set block [ord::get_db_block]
  set all [expr { [get_property $driver slew_max] > $threshold }]
  set far {}
  foreach pin [get_pins -of_objects $net] {
    if { $pin eq $driver || (!$all && [get_property $pin slew_max] <= $threshold) } {
      continue
    }
    set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
    lappend far [list $pin [expr { ([$box xMin] + [$box xMax]) / 2.0 }] [expr { ([$box yMin] + [$box yMax]) / 2.0 }]]
  }
  if { $far eq {} } {
    return {}
  }

  set buffers {}
  set nets [list $net]
  foreach group [split_loads $far] {
    # Move the group to a new buffer
    # make_net gives the net a unique name of its own, so the returned handles are used.
    while { [$block findInst "slew_buffer_[incr ::slew_buffer_index]"] ne "NULL" } {}
    set name "slew_buffer_$::slew_buffer_index"
    set buffer [make_instance $name [lindex [get_lib_cells */[lindex $::slew_buffers 0]] 0]]
    set buffer_net [make_net "slew_net_$::slew_buffer_index"]
    set x 0.0
    set y 0.0
    foreach load $group {
      lassign $load pin load_x load_y
      disconnect_pin $net $pin
      connect_pin $buffer_net $pin
      set x [expr { $x + $load_x }]
      set y [expr { $y + $load_y }]
    }
    connect_pin $net [get_pins -of_objects $buffer -filter "direction == input"]
    connect_pin $buffer_net [get_pins -of_objects $buffer -filter "direction == output"]

    set inst [$block findInst $name]
    lappend buffers [list $name $buffer $buffer_net $inst [expr { $x / [llength $group] }] [expr { $y / [llength $group] }]]
    lappend nets $buffer_net
  }

  # Place the buffers at their groups' centres and size them up where the smaller one misses
  set driver_box [[[sta::sta_to_db_pin $driver] getInst] getBBox]
  set driver_x [expr { ([$driver_box xMin] + [$driver_box xMax]) / 2.0 }]
  set driver_y [expr { ([$driver_box yMin] + [$driver_box yMax]) / 2.0 }]
  place_buffers $buffers $nets $driver_x $driver_y 1.0
  foreach entry $buffers {
    lassign $entry name buffer buffer_net
    foreach cell [lrange $::slew_buffers 1 end] {
      if { [worst_net_slew $buffer_net] <= $threshold } {
        break
      }
      replace_cell $buffer [lindex [get_lib_cells */$cell] 0]
    }
  }

  # Move the buffers toward the driver where the driver's own net still misses
  # A long wire from the driver to a group's centre can leave the driver pin over the threshold.
  # Shorter distances are tried, and the one with the lowest worst slew over all the nets is kept.
  # A weak driver needs its buffer beside it: on run eco_382fb78 u_nco_ul/_6214_ (a2111oi_4) read
  # 0.467 ns with its buffer a quarter of the way to its loads, by estimate (a trial of the slew repair on its fourth round's extraction).
  # A net from a driver to a single buffer is a repeater chain: a new buffer at that buffer's place
  # only moves the slew one stage on, so every distance is tried and the lowest worst slew is kept.
  # On run eco_382fb78 the fifth round put slew_buffer_115 beside slew_buffer_112 at the end of the
  # net of repeater wire70650, and the route read 0.534 ns at its input.
  set chain 0
  if { [llength $far] == 1 } {
    set load_cell [sta::find_liberty_cell [[[[sta::sta_to_db_pin [lindex [lindex $far 0] 0]] getInst] getMaster] getName]]
    set chain [expr { $load_cell ne "NULL" && [$load_cell is_buffer] }]
  }
  if { [worst_net_slew $net] > $threshold || $chain } {
    set best_fraction 1.0
    set best [tcl::mathfunc::max {*}[lmap item $nets { worst_net_slew $item }]]
    foreach fraction {0.75 0.5 0.25 0.1 0.0} {
      set worst [place_buffers $buffers $nets $driver_x $driver_y $fraction]
      if { $worst < $best } {
        set best $worst
        set best_fraction $fraction
      }
      if { $best <= $threshold && !$chain } {
        break
      }
    }
    if { $best_fraction != $fraction } {
      place_buffers $buffers $nets $driver_x $driver_y $best_fraction
    }
  }
  return [lmap entry $buffers { list [lindex $entry 0] [lindex $entry 2] }]
}

# Detour of a net's extracted route against its half-perimeter, at least slew_detour and at most 3
# The buffers that split a net follow its route, so their nets are estimated with the detour that
# the route gave the net itself. On run eco_382fb78 the third round put slew_buffer_107 on the 2-pin
# net of repeater wire70650, estimated at 1.4 times its half-perimeter, and the round's route read
# 0.525 ns at its input; the fourth round's slew_buffer_112 on the same net read 0.525 ns again.
proc net_detour { net } {
  set scene [sta::find_scene $::slew_scene]
  set length [pins_span $net]
  set unit [expr { [est::wire_signal_capacitance $scene] * 1e6 }]
  if { $length <= 0.0 || $unit <= 0.0 } {
    return $::slew_detour
  }
  set wire [expr { [$net wire_capacitance $scene max] * 1e12 }]
  return [expr { min(3.0, max($::slew_detour, $wire / ($unit * $length))) }]
}

# Size up the driver of a cell's slowest input
# A complex gate at its largest size can stay over the limit on its own output with a slow input:
# on run eco_382fb78 u_nco_ul/_6214_ (a2111oi_4) read 0.455 ns after sizing and a buffer, with 0.392 ns
# at its input, and 0.514 ns after the route. The input net's driver is sized up within its family
# until that input is under the given slew, without buffers.
proc repair_input_slew { inst target } {
  set worst_pin ""
  set worst 0.0
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
    set slew [get_property $pin slew_max]
    if { $slew > $worst } {
      set worst $slew
      set worst_pin $pin
    }
  }
  if { $worst_pin eq "" || $worst <= $target } {
    return ""
  }
  set net [get_nets -quiet -of_objects $worst_pin]
  if { $net eq "" } {
    return ""
  }
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if { [llength $drivers] != 1 || [sta::is_clock [lindex $drivers 0]] } {
    return ""
  }
  set driver_inst [[sta::sta_to_db_pin [lindex $drivers 0]] getInst]
  if { [$driver_inst isDoNotTouch] || [[sta::sta_to_db_net $net] isDoNotTouch] || [[$driver_inst getMaster] isBlock] } {
    return ""
  }
  set cell [get_lib_cells -of_objects [get_cells [$driver_inst getName]]]
  set original [$cell name]
  foreach size [larger_sizes $cell] {
    replace_cell [get_cells [$driver_inst getName]] [lindex [get_lib_cells */$size] 0]
    if { [get_property $worst_pin slew_max] <= $target } {
      break
    }
  }
  if { [[$driver_inst getMaster] getName] eq $original } {
    return ""
  }
  return [format "%s %s -> %s, input %s %.3f -> %.3f ns" [$driver_inst getName] $original \
    [[$driver_inst getMaster] getName] [get_full_name $worst_pin] $worst [get_property $worst_pin slew_max]]
}

# Stop here when only the procedures are wanted (the ECO's estimate of the nets that repair_design changed)
if { [info exists ::slew_procs_only] && $::slew_procs_only } {
  return
}

slew_report "before"
set resized {}
set buffered {}
set slew_buffer_index 0
set skipped [dict create]
set unfixed [dict create]

# Repair in passes, because sizing up a driver loads the net before it
for { set pass 1 } { $pass <= $slew_passes } { incr pass } {
  set pins [slew_pins $slew_fraction]
  set nets [dict create]
  foreach { name slew } $pins {
    set pin [get_pins $name]
    set net [get_nets -quiet -of_objects $pin]
    if { $net eq "" } {
      continue
    }
    set key [get_full_name $net]
    if { ![dict exists $nets $key] } {
      dict set nets $key [list $net $slew $name]
    }
  }
  puts "eco_slew: pass $pass: [expr { [llength $pins] / 2 }] pins on [dict size $nets] nets over\
    [format %.0f [expr { 100 * $slew_fraction }]]% of the limit"
  if { [dict size $nets] == 0 } {
    break
  }

  set pass_changed 0
  dict for { key entry } $nets {
    lassign $entry net slew name
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    set db_net [sta::sta_to_db_net $net]

    # Skip what this step must not touch
    if { [llength $drivers] != 1 } {
      dict set skipped $key "no single cell driver"
      continue
    }
    set driver [lindex $drivers 0]
    set inst [[sta::sta_to_db_pin $driver] getInst]
    if { [$db_net isDoNotTouch] || [$inst isDoNotTouch] } {
      dict set skipped $key "dont_touch"
      continue
    }
    # Size the fishbone's clock cells only, so that its balance holds, and repair the tree builder's
    # nets of ring_clk with clock buffers in groups of 8, since that clock has no skew limit
    set clock_kind ""
    if { [sta::is_clock $driver] } {
      if { [regexp {^clkbuf_[0-9]+_} [$inst getName]] || [regexp {^clknet_} [$db_net getName]] } {
        set clock_kind builder
      } else {
        set clock_kind fishbone
      }
    }
    if { [[$inst getMaster] isBlock] } {
      dict set skipped $key "macro driver"
      continue
    }
    if { [dict exists $unfixed $key] } {
      continue
    }

    # Threshold of the net's own pins
    set threshold [expr { $slew_fraction * 0.5 }]
    sta::redirect_string_begin
    report_check_types -max_slew -scenes $slew_scene -net $net -max_count 1 -digits 4
    set text [sta::redirect_string_end]
    if { [regexp -line {^\S+\s+([0-9.]+)\s+[-0-9.]+\s+[-0-9.]+} $text -> limit] } {
      set threshold [expr { $slew_fraction * $limit }]
    }

    # Size the driver up within its family
    set cell [get_lib_cells -of_objects [get_cells [$inst getName]]]
    set original [$cell name]
    # A driver at its largest size whose own pin is over first has its slowest input sped up
    if { ![llength [larger_sizes $cell]] && [get_property $driver slew_max] > $threshold } {
      set input_repair [repair_input_slew $inst [expr { $slew_input_aim * $threshold }]]
      if { $input_repair ne "" } {
        puts "eco_slew: input of [$inst getName]: $input_repair"
        lappend resized [lindex $input_repair 0]
        set pass_changed 1
      }
    }
    set met 0
    foreach size [larger_sizes $cell] {
      replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$size] 0]
      if { [worst_net_slew $net] <= $threshold } {
        set met 1
        break
      }
    }
    if { [[$inst getMaster] getName] ne $original } {
      lappend resized [$inst getName]
      set pass_changed 1
    }
    if { $met } {
      continue
    }

    # Buffer the far loads where the largest size still misses
    if { $clock_kind eq "fishbone" } {
      dict set unfixed $key "fishbone clock net, sized only"
      continue
    }
    if { $clock_kind eq "builder" } {
      set data_buffers $slew_buffers
      set data_group $slew_group
      set slew_buffers $slew_clock_buffers
      set slew_group 8
      set buffers [buffer_far_loads $net $driver $threshold]
      set slew_buffers $data_buffers
      set slew_group $data_group
      foreach entry $buffers {
        [sta::sta_to_db_net [lindex $entry 1]] setSigType CLOCK
      }
    } else {
      set default_detour $slew_detour
      set slew_detour [net_detour $net]
      set buffers [buffer_far_loads $net $driver $threshold]
      set slew_detour $default_detour
    }
    if { $buffers eq {} } {
      dict set unfixed $key "no pin over the threshold at the largest size"
      continue
    }
    set pass_changed 1
    set worst [worst_net_slew $net]
    foreach entry $buffers {
      lassign $entry name buffer_net
      lappend buffered $name
      set worst [expr { max($worst, [worst_net_slew $buffer_net]) }]
    }
    # Size up the driver of the slowest input where the driver's own pin stays over
    if { $worst > $threshold && [get_property $driver slew_max] > $threshold } {
      set input_repair [repair_input_slew $inst [expr { $slew_input_aim * $threshold }]]
      if { $input_repair ne "" } {
        puts "eco_slew: input of [$inst getName]: $input_repair"
        lappend resized [lindex $input_repair 0]
        set worst [worst_net_slew $net]
        foreach entry $buffers {
          set worst [expr { max($worst, [worst_net_slew [lindex $entry 1]]) }]
        }
      }
    }
    if { $worst > $threshold } {
      set input_slew 0.0
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
      set input_slew [expr { max($input_slew, [get_property $pin slew_max]) }]
    }
    dict set unfixed $key [format "%.3f ns after sizing and %d buffers (driver %s, input slew %.3f ns)" \
      $worst [llength $buffers] [[$inst getMaster] getName] $input_slew]
    }
  }
  if { !$pass_changed } {
    break
  }
}

# Report what the repair left
set resized [lsort -unique $resized]
puts "eco_slew: [llength $resized] cells resized, [llength $buffered] buffers added"
dict for { key reason } $skipped {
  puts "eco_slew: skipped $key: $reason"
}
dict for { key reason } $unfixed {
  puts "eco_slew: not repaired $key: $reason"
}
foreach { name slew } [slew_pins $slew_fraction] {
  puts [format "eco_slew: left %s %.3f ns" $name $slew]
}
slew_report "after"
