# Timing ECO on the routed database

foreach name {ECO_ODB ECO_GUIDES ECO_OUT ECO_GUIDES_OUT ECO_SPEF_SLOW ECO_SPEF_FAST ECO_ROUND ECO_TARGET SENLIS_SDC} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    error "eco: $name is not set"
  }
}
foreach file [list $::env(ECO_ODB) $::env(ECO_GUIDES) $::env(ECO_SPEF_SLOW) $::env(ECO_SPEF_FAST)] {
  if { ![file readable $file] } {
    error "eco: cannot read $file"
  }
}
set round $::env(ECO_ROUND)
set rounds [expr { [info exists ::env(ECO_ROUNDS)] ? $::env(ECO_ROUNDS) : 2 }]
set hold_margin [expr { [info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 0.05 }]

# Setup aim: no better than the flow's stages promise, less their margins (design review F25)
# make correlation holds each stage's WNS less its margin (SETUP_MARGIN_PLACE, _CTS and _GRT of the
# technology set-up) to no better than the extracted WNS at sign-off. The ECO spends setup slack on
# slew repair and the clock balance, so its setup repair aims at the best of these figures, with a
# guard for the drift of its route. On run clean_7d1395d it aimed at 0.05 ns and left +0.141 ns, where
# the global route's +0.265 ns less 0.10 ns asked for +0.165 ns. ECO_SETUP_MARGIN, where set, is the
# aim itself.
proc stage_setup_aim { logs guard } {
  set aim 0.0
  foreach {stage log pattern} {
    place 3_place_report.log {place: slow corner WNS (-?\d+\.\d+) ns}
    cts 4_1_cts.log {cts: setup WNS (-?\d+\.\d+) ns}
    grt 5_1_grt.log {grt: setup WNS (-?\d+\.\d+) ns}
  } {
    set variable SETUP_MARGIN_[string toupper $stage]
    if { ![info exists ::env($variable)] || ![string is double -strict $::env($variable)] } {
      error "eco: the technology set-up gives no $variable"
    }
    set path [file join $logs $log]
    if { ![file readable $path] } {
      error "eco: cannot read $path"
    }
    set channel [open $path]
    set values [regexp -all -inline -line $pattern [read $channel]]
    close $channel
    if { ![llength $values] } {
      error "eco: no line matching '$pattern' in $path"
    }
    set wns [lindex $values end]
    set promised [expr { $wns - $::env($variable) }]
    puts [format "eco: %s WNS %.3f ns less its margin %.2f ns is %.3f ns" $stage $wns $::env($variable) $promised]
    set aim [expr { max($aim, $promised) }]
  }
  return [expr { $aim + $guard }]
}
if { [info exists ::env(ECO_SETUP_MARGIN)] && $::env(ECO_SETUP_MARGIN) ne "" } {
  set setup_margin $::env(ECO_SETUP_MARGIN)
} else {
  if { ![info exists ::env(ECO_STAGE_LOGS)] || $::env(ECO_STAGE_LOGS) eq "" } {
    error "eco: ECO_STAGE_LOGS (the flow's log folder) is not set"
  }
  set setup_guard [expr { [info exists ::env(ECO_SETUP_GUARD)] ? $::env(ECO_SETUP_GUARD) : 0.03 }]
  set setup_margin [expr { max(0.05, [stage_setup_aim $::env(ECO_STAGE_LOGS) $setup_guard]) }]
}
puts [format "eco: round %d: setup aim %.3f ns" $round $setup_margin]

proc eco_setting { name default } {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  return $default
}

proc eco_report { stage } {
  set figures [list [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  puts [format "eco: %s: setup WNS %.3f ns, TNS %.1f ns, hold WNS %.3f ns, TNS %.1f ns, %d slew and %d capacitance misses" \
    $stage [lindex $figures 0] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [lindex $figures 1] [sta::time_sta_ui [sta::total_negative_slack_cmd min]] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  return $figures
}

proc cell_state { inst } {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

proc net_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}

# Load the routed block with its extracted parasitics
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set_thread_count $::env(NUM_CORES)
puts "eco: round $round: reading $::env(ECO_ODB)"
read_db $::env(ECO_ODB)
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)
# Read the typical corner's extraction too, since sign-off checks hold at tt
if { [info exists ::env(ECO_SPEF_TYPICAL)] && $::env(ECO_SPEF_TYPICAL) ne "" } {
  if { ![file readable $::env(ECO_SPEF_TYPICAL)] } {
    error "eco: cannot read $::env(ECO_SPEF_TYPICAL)"
  }
  read_spef -corner typical $::env(ECO_SPEF_TYPICAL)
}
# Read the constraints after the extraction
# The port budgets count from the register nearest the mean clock arrival (at_mean_arrival), which
# the constraints pick when they are read. Read before the SPEF, with no wire parasitics, they took
# another register than sign-off does: on run eco_cffd478 the ECO read +0.005 ns of hold where
# sign-off found -0.029 ns at tt on the ifc_dl_data port paths.
set ::clock_tree_built 1
source $::env(SENLIS_SDC)
set_propagated_clock [all_clocks]
set extracted [eco_report "round $round: extracted"]

# Check the last round's routed result only
if { $round > $rounds } {
  puts "eco: round $round: check only, after $rounds rounds"
  exit
}

# Count the register clock pins over the clock slew limit in the typical scene, as sign-off does
proc clock_slew_misses {} {
  set limit [expr { [info exists ::env(ECO_CLOCK_SLEW_LIMIT)] ? $::env(ECO_CLOCK_SLEW_LIMIT) : 0.150 }]
  set scene [sta::find_scene typical]
  if { $scene eq "NULL" } {
    return 0
  }
  set over 0
  foreach pin [sta::all_registers -clock_pins] {
    set worst 0.0
    foreach vertex [$pin vertices] {
      foreach edge {rise fall} {
        set worst [expr { max($worst, [$vertex slew_scenes_string $edge [list $scene] max 0 5]) }]
      }
    }
    if { $worst > $limit } {
      incr over
    }
  }
  return $over
}

# Earliest and latest rising arrival of core_clk at its flop and macro clock pins in the slow scene,
# as make clock-tree measures them
proc clock_window {} {
  set scene [sta::find_scene slow]
  set pins [all_registers -clock core_clk -edge_triggered -clock_pins]
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] } {
      foreach name {clk0 clk1} {
        set pin [sta::find_pin "[$inst getName]/$name"]
        if { $pin ne "NULL" && $pin ne "" && $pin ni $pins } {
          lappend pins $pin
        }
      }
    }
  }
  set earliest ""
  set latest ""
  foreach pin $pins {
    get_property $pin arrival_max_rise
    foreach vertex [$pin vertices] {
      set paths [$vertex path_iterator rise max]
      while { [$paths has_next] } {
        set path [$paths next]
        if { [regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> path_scene clock] \
             && $path_scene eq "slow" && $clock eq "core_clk" } {
          set arrival [expr { [$path arrival] * 1e9 }]
          if { $earliest eq "" || $arrival < $earliest } { set earliest $arrival }
          if { $latest eq "" || $arrival > $latest } { set latest $arrival }
        }
      }
      $paths finish
    }
  }
  if { $latest eq "" } {
    error "eco: no core_clk arrival found at the slow corner"
  }
  return [list $earliest $latest [llength $pins]]
}

# Repair in later rounds what the last route left
# A later round repairs on the routed block's extraction: setup under the aim or worse than the first
# round's repair left it, hold worse than that repair left it or under zero, slew and capacitance
# misses, clock pins over the clock slew limit at tt, and a clock tree whose latest sink or skew at ss
# lies within ECO_CLOCK_LATER_GUARD (0.03 ns) of the specification's limits or over them. Its cells
# are few, so it routes the changed nets only (see below).
set later_balance 0
if { $round > 1 } {
  set target [string trim [read [set channel [open $::env(ECO_TARGET)]]]]
  close $channel
  set setup_worse [expr { [lindex $extracted 0] < min($setup_margin, [lindex $target 0]) - 0.005 }]
  set hold_worse [expr { [lindex $extracted 1] < min(0.0, [lindex $target 1] - 0.005) }]
  set electrical [expr { [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] }]
  set clock_over [clock_slew_misses]
  puts "eco: round $round: $electrical slew and capacitance misses, $clock_over register clock pins over the clock slew limit at typical"
  lassign [clock_window] clock_earliest clock_latest clock_sinks
  set clock_guard [expr { [info exists ::env(ECO_CLOCK_LATER_GUARD)] ? $::env(ECO_CLOCK_LATER_GUARD) : 0.03 }]
  set later_balance [expr { $clock_latest > [eco_setting ECO_CLOCK_INSERTION_LIMIT 3.5] - $clock_guard \
    || $clock_latest - $clock_earliest > [eco_setting ECO_CLOCK_SKEW_LIMIT 0.6] - $clock_guard }]
  puts [format "eco: round %d: core_clk at slow on %d sinks: %.3f to %.3f ns, skew %.3f ns%s" $round $clock_sinks \
    $clock_earliest $clock_latest [expr { $clock_latest - $clock_earliest }] \
    [expr { $later_balance ? ", within the guard of its limits or over them: balance again" : "" }]]
  if { !$setup_worse && !$hold_worse && [lindex $extracted 0] >= 0.0 && [lindex $extracted 1] >= 0.0 \
       && !$electrical && !$clock_over && !$later_balance } {
    puts "eco: round $round: nothing left to repair (the repair left $target)"
    exit
  }
  puts "eco: round $round: repairing what the route left (the repair left $target)"
}

# Record every cell's master and place, and each net's pins
set block [ord::get_db_block]
array set cells_before {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] ne "CORE_SPACER" } {
    set cells_before([$inst getName]) [cell_state $inst]
  }
}
array set nets_before {}
foreach net [$block getNets] {
  if { ![$net isSpecial] } {
    set nets_before([$net getName]) [net_pins $net]
  }
}

# Load the global routes, so that the incremental route takes only the changed nets
read_guides $::env(ECO_GUIDES)
source $::env(FLOW_SCRIPTS)/grt_layers.tcl
remove_fillers
global_route -start_incremental

# Repair slew and capacitance
# repair_design has no sizing-only mode. It resizes each driver first and buffers only a net that
# resizing leaves over its limit. It runs before the clock balance, whose repeaters are estimated
# with eco_slew.tcl's procedures: these leave the estimator's source at detailed routing, under which
# repair_design stops (RSZ-0074, no tree from the global routes for a net's pins).
# A later round leaves repair_design out and repairs on the extraction alone (eco_slew.tcl): on run
# eco_d18c2e1 the second round's repair_design put its repeaters at the drivers of four SRAM read
# address nets, the estimate of the nets after them (their half-perimeter, 577 to 652 um) passed,
# and routed they carried 208 to 222 fF through 45 to 61 antenna diodes at the macro pins, 0.70 to
# 0.75 ns of slew on 221 of the 238 pins over the limit at the check.
if { $round == 1 } {
  repair_design
  eco_report "after slew repair"
}

# Balance core_clk by padding early branches and sizing its tree
# A miss is printed as a FAIL line and the run goes on, because sign-off and make clock-tree judge
# the routed result. The guards need the typical extraction for the clock slew limit.
# A later round whose routed tree keeps within the guard of its limits swaps no cell of the tree, so
# that the routed balance holds; it traces and measures the tree, and repeats backbone nets and cuts
# runs that the route left over their limits.
set clock_balance [expr { [info exists ::env(ECO_CLOCK_BALANCE)] ? $::env(ECO_CLOCK_BALANCE) : 1 }]
if { $clock_balance } {
  if { ![info exists ::env(ECO_SPEF_TYPICAL)] || $::env(ECO_SPEF_TYPICAL) eq "" } {
    error "eco: the clock balance needs ECO_SPEF_TYPICAL; set ECO_CLOCK_BALANCE=0 to leave it out"
  }
  # Repeat the backbone nets over the electrical limit first, so that the balance sees the repeaters
  # (design review K1); their nets are estimated with eco_slew.tcl's procedures.
  set ::slew_procs_only 1
  source $::env(FLOW_SCRIPTS)/eco_slew.tcl
  set ::slew_procs_only 0
  if { [expr { [info exists ::env(ECO_CLOCK_REPEAT)] ? $::env(ECO_CLOCK_REPEAT) : 1 }] } {
    source $::env(FLOW_SCRIPTS)/eco_clock_repeat.tcl
  }
  # A later round balances again only when the routed tree lies within the guard of its limits or
  # over them (later_balance above). On run clean_7d1395d the first round's balance predicted sinks
  # from 2.634 to 3.321 ns, and its routed result read 2.633 to 3.511 ns, which no later round mended.
  # Otherwise a later round cuts only the runs over the limit itself, since no balance follows the cut.
  if { $round > 1 && !$later_balance } {
    set ::env(ECO_CLOCK_BATCHES) 0
    set ::env(ECO_CLOCK_SLEW_AIM) [expr { [info exists ::env(ECO_CLOCK_SLEW_LIMIT)] ? $::env(ECO_CLOCK_SLEW_LIMIT) : 0.150 }]
  }
  set clock_on_miss fail
  source $::env(FLOW_SCRIPTS)/eco_clock.tcl
  eco_report "after clock balance"
  # Cut in two the runs that sizing leaves over the clock slew limit
  if { [eco_clock_setting ECO_CLOCK_SPLIT 1] } {
    source $::env(FLOW_SCRIPTS)/eco_clock_split.tcl
  }
}

# Estimate every net whose pins changed since the SPEF was read
# repair_design has no parasitics for the nets that it makes (EST-0027, wire load models), so on
# run clean_dd7dc92 it put clkbuf_1 repeaters on long wires, which then drove up to 251 fF once
# routed (setup -1.857 ns at the ECO's check). The clock balance's split drivers change nets too.
# Each such net gets the pi model of eco_slew.tcl from its pins' half-perimeter, so that the
# extracted slew repair after it sees them.
proc estimate_changed_nets {} {
  upvar #0 nets_before nets_before
  set changed {}
  set portless 0
  set kept 0
  foreach net [[ord::get_db_block] getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set name [$net getName]
    if { [info exists nets_before($name)] && $nets_before($name) eq [net_pins $net] } {
      continue
    }
    # A clock net that a pad took a pin from keeps its extraction (eco_clock.tcl)
    if { [info exists ::eco_clock_kept] && $name in $::eco_clock_kept } {
      incr kept
      continue
    }
    if { [llength [$net getBTerms]] || [llength [$net getITerms]] < 2 } {
      incr portless
      continue
    }
    lappend changed [sta::find_net $name]
  }
  # At the global level, where eco_slew.tcl keeps its settings
  set ::slew_procs_only 1
  uplevel #0 [list source $::env(FLOW_SCRIPTS)/eco_slew.tcl]
  set ::slew_procs_only 0
  estimate_nets $changed
  puts "eco: [llength $changed] changed nets estimated from their pins, $portless with a port or a single pin\
    and $kept clock nets in front of a pad left as they are"
}

# Repair slew on the extraction, with the nets that changed estimated
estimate_changed_nets
eco_report "after the estimate of the changed nets"
source $::env(FLOW_SCRIPTS)/eco_slew.tcl
eco_report "after extracted slew repair"

# Stop after the slew repair in a check of it
if { [info exists ::env(ECO_STOP)] && $::env(ECO_STOP) eq "slew" } {
  puts "eco: round $round: stopped after the slew repair"
  exit
}

# Repair setup by sizing and pin swaps, then with buffers where sizing left misses
repair_timing -setup -setup_margin $setup_margin -sequence "sizeup,swap"
set repaired [eco_report "after setup sizing"]
if { $round == 1 && [lindex $repaired 0] < $setup_margin } {
  repair_timing -setup -setup_margin $setup_margin -skip_gate_cloning
  eco_report "after setup repair"
}

# Repair hold
repair_timing -hold -hold_margin $hold_margin -setup_margin 0.0
set repaired [eco_report "after hold repair"]
if { $round == 1 } {
  set channel [open $::env(ECO_TARGET) w]
  puts $channel $repaired
  close $channel
}

# Legalize new and resized cells around the locked rest
# The tree's cells are FIRM, which the legalizer does not move. A tree cell that the balance sized up
# is made PLACED for the legalization and FIRM again after it: in a trial later round on run
# clean_7d1395d's second-round database, clk_fishbone_rib2_north_2 went from clkbuf_8 back to
# clkbuf_16 and overlapped its locked neighbour (DPL-0033).
set locked {}
set unfirmed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![info exists cells_before($name)] } {
    continue
  }
  if { $cells_before($name) eq [cell_state $inst] } {
    if { [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } elseif { [$inst getPlacementStatus] eq "FIRM" } {
    $inst setPlacementStatus PLACED
    lappend unfirmed $inst
  }
}
puts "eco: round $round: [llength $unfirmed] changed FIRM cells legalized as PLACED"

# Pad the tie cells that have room for it
# Antenna diodes that the flow placed abut some tie cells. Their padding is left off, since the
# legalizer's own check fails on them.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_cells [dict create]
foreach inst [$block getInsts] {
  dict lappend row_cells [[$inst getBBox] yMin] $inst
}
set padded {}
set crowded 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "sky130_fd_sc_hd__conb_1" } {
    continue
  }
  set box [$inst getBBox]
  set clear 1
  foreach other [dict get $row_cells [$box yMin]] {
    set other_box [$other getBBox]
    if { $other ne $inst && [$other_box xMax] > [$box xMin] - $site_width \
         && [$other_box xMin] < [$box xMax] + $site_width } {
      set clear 0
      break
    }
  }
  if { $clear } {
    lappend padded [sta::find_instance [$inst getName]]
  } else {
    incr crowded
  }
}
puts "eco: round $round: [llength $padded] tie cells padded, $crowded already abutted"
set_placement_padding -instances $padded -left 1 -right 1
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $unfirmed {
  $inst setPlacementStatus FIRM
}
check_placement -verbose

# Count new, resized and moved cells
array set changed {}
set counts [dict create new 0 resized 0 displaced 0 moved 0 removed 0]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![info exists cells_before($name)] } {
    dict incr counts new
    set changed($name) 1
  } elseif { $cells_before($name) ne [cell_state $inst] } {
    if { [lindex $cells_before($name) 0] ne [[$inst getMaster] getName] } {
      dict incr counts resized
      if { [lrange $cells_before($name) 1 end] ne [lrange [cell_state $inst] 1 end] } {
        dict incr counts displaced
      }
    } else {
      dict incr counts moved
    }
    set changed($name) 1
  }
}
foreach name [array names cells_before] {
  if { [$block findInst $name] eq "NULL" } {
    dict incr counts removed
  }
}
puts "eco: round $round: cells new [dict get $counts new], resized [dict get $counts resized]\
  ([dict get $counts displaced] of them moved), other cells moved [dict get $counts moved],\
  removed [dict get $counts removed]"

# Clear the wires of every net whose pins changed or moved
set touched {}
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    continue
  }
  set name [$net getName]
  set dirty [expr { ![info exists nets_before($name)] || $nets_before($name) ne [net_pins $net] }]
  if { !$dirty } {
    foreach iterm [$net getITerms] {
      if { [info exists changed([[$iterm getInst] getName])] } {
        set dirty 1
        break
      }
    }
  }
  if { $dirty } {
    lappend touched $net
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
}
puts "eco: round $round: wires cleared on [llength $touched] nets"

# Route the changed nets globally
# Without -allow_congestion the incremental route also takes up every net through an overflowed
# gcell, about 5,000 untouched nets on run clean_c99f0a7.
global_route -end_incremental -allow_congestion

# Give the macro read nets that the global route sends round a detour a guide straight to their loads
# The SRAM read nets are dont_touch, with their buffer a few microns from the pin. On runs
# clean_dd7dc92 and eco_cffd478 the global route took u_egress dout1[8] 248 um west along the
# crowded channel above the macro and back, 41.1 fF against the pin's 27.56 fF limit, while the 31
# other read nets of the macro went straight up. Such a net gets one guide on every routing layer
# over its pins' box, widened to whole gcells, and the first round's full detailed route, which
# moves every wire, routes it there.
proc straighten_read_nets {} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set detour [ord::microns_to_dbu [expr { [info exists ::env(ECO_GUIDE_DETOUR)] ? $::env(ECO_GUIDE_DETOUR) : 100 }]]
  set grid [$block getGCellGrid]
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  set layers [lmap name {li1 met1 met2 met3 met4} { $tech findLayer $name }]
  set straightened 0
  foreach net [$block getNets] {
    if { [$net isSpecial] || ![$net isDoNotTouch] } {
      continue
    }
    set from_macro 0
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isBlock] } {
        set from_macro 1
      }
    }
    set guides [$net getGuides]
    if { !$from_macro || ![llength $guides] } {
      continue
    }
    set pins [$net getTermBBox]
    set guide_box {}
    foreach guide $guides {
      set box [$guide getBox]
      if { ![llength $guide_box] } {
        set guide_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      } else {
        lassign $guide_box x0 y0 x1 y1
        set guide_box [list [expr { min($x0, [$box xMin]) }] [expr { min($y0, [$box yMin]) }] \
          [expr { max($x1, [$box xMax]) }] [expr { max($y1, [$box yMax]) }]]
      }
    }
    lassign $guide_box x0 y0 x1 y1
    set guide_span [expr { $x1 - $x0 + $y1 - $y0 }]
    set pin_span [expr { [$pins dx] + [$pins dy] }]
    if { $guide_span <= $pin_span + $detour } {
      continue
    }
    # The pins' box, widened to whole gcells
    set gx0 [lindex $xs 0]
    foreach x $xs { if { $x <= [$pins xMin] } { set gx0 $x } }
    set gx1 [lindex $xs end]
    foreach x [lreverse $xs] { if { $x > [$pins xMax] } { set gx1 $x } }
    set gy0 [lindex $ys 0]
    foreach y $ys { if { $y <= [$pins yMin] } { set gy0 $y } }
    set gy1 [lindex $ys end]
    foreach y [lreverse $ys] { if { $y > [$pins yMax] } { set gy1 $y } }
    foreach guide $guides {
      odb::dbGuide_destroy $guide
    }
    set box [odb::Rect]
    $box init $gx0 $gy0 $gx1 $gy1
    foreach layer $layers {
      odb::dbGuide_create $net $layer $layer $box 0
    }
    puts [format "eco: read net %s: guide over %.0f um for pins %.0f um apart, now one box (%.1f %.1f) to (%.1f %.1f) um on li1 to met4" \
      [$net getName] [ord::dbu_to_microns $guide_span] [ord::dbu_to_microns $pin_span] \
      [ord::dbu_to_microns $gx0] [ord::dbu_to_microns $gy0] [ord::dbu_to_microns $gx1] [ord::dbu_to_microns $gy1]]
    incr straightened
  }
  puts "eco: $straightened macro read nets given a straight guide"
}
if { $round == 1 } {
  straighten_read_nets
}

# Route in detail, repair antennas, fill and write the result
set ::eco_resumed 0
source $::env(FLOW_SCRIPTS)/eco_route.tcl
