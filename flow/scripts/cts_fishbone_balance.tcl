# Fishbone branch balance

# Clock input of a tree cell: CLK on a clock gate, the only input on a buffer
proc fishbone_clock_pin { inst } {
  if { [string match *dlclkp* [[$inst getMaster] getName]] } {
    return [$inst findITerm CLK]
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      lappend inputs $iterm
    }
  }
  return [expr { [llength $inputs] == 1 ? [lindex $inputs 0] : "" }]
}

proc fishbone_is_rib_net { net } {
  return [regexp {^clk_fishbone_rib\d+_(north|south)(_\d+)?_out$} [$net getName]]
}

# Branch above a clock pin: the first cell up the tree whose clock input sits on a rib net
proc fishbone_branch { iterm } {
  global fishbone_branch_of
  set net [$iterm getNet]
  set visited {}
  set branch ""
  while { $net ne "NULL" } {
    if { [info exists fishbone_branch_of($net)] } {
      set branch $fishbone_branch_of($net)
      break
    }
    lappend visited $net
    set driver ""
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver $candidate
        break
      }
    }
    if { $driver eq "" } {
      break
    }
    set inst [$driver getInst]
    set input [fishbone_clock_pin $inst]
    if { $input eq "" || [$input getNet] eq "NULL" } {
      break
    }
    if { [fishbone_is_rib_net [$input getNet]] } {
      set branch $inst
      break
    }
    set net [$input getNet]
  }
  foreach net $visited {
    set fishbone_branch_of($net) $branch
  }
  return $branch
}

# Earliest and latest slow-corner arrival on each branch
proc fishbone_branch_arrivals { } {
  global fishbone_branch_of
  array unset fishbone_branch_of
  set arrivals {}
  foreach pin [all_registers -clock core_clk -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if { ![string is double -strict $arrival] || abs($arrival) > 1e6 } {
      error "cts_fishbone_balance: [get_full_name $pin] has no clock arrival"
    }
    set branch [fishbone_branch [sta::sta_to_db_pin $pin]]
    if { $branch eq "" } {
      error "cts_fishbone_balance: [get_full_name $pin] hangs on no fishbone rib"
    }
    if { [dict exists $arrivals $branch] } {
      lassign [dict get $arrivals $branch] earliest latest
      dict set arrivals $branch [list [expr { min($earliest, $arrival) }] [expr { max($latest, $arrival) }]]
    } else {
      dict set arrivals $branch [list $arrival $arrival]
    }
  }
  return $arrivals
}

proc fishbone_span { arrivals } {
  set earliest 1e9
  set latest -1e9
  dict for {branch span} $arrivals {
    set earliest [expr { min($earliest, [lindex $span 0]) }]
    set latest [expr { max($latest, [lindex $span 1]) }]
  }
  return [list $earliest $latest]
}

# Put a clkbuf_2 in front of a branch, beside it
proc fishbone_delay_buffer { branch } {
  set block [ord::get_db_block]
  set name clk_fishbone_delay_[incr ::fishbone_delay_count]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_2] $name]
  if { $buffer eq "NULL" } {
    error "cts_fishbone_balance: instance $name exists already"
  }
  lassign [$branch getLocation] x y
  $buffer setLocation $x $y
  $buffer setOrient [$branch getOrient]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  set pin [fishbone_clock_pin $branch]
  set rib [$pin getNet]
  $pin disconnect
  $pin connect $net
  [$buffer findITerm A] connect $rib
  [$buffer findITerm X] connect $net
}

set ::fishbone_delay_count 0
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Take the tree builder's rules off, as the global route stage does, and keep the backbone's for
# the trial route
set stripped 0
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if { $rule ne "NULL" && [$rule getName] ne "clock_backbone" } {
    $net setNonDefaultRule NULL
    incr stripped
  }
}
puts "cts_fishbone_balance: non-default rules taken off $stripped nets of the tree builder"

# Route a trial, so that the branches are balanced on the backbone as it routes
# Placement parasitics miss the backbone's detours and the leaf nets' signal layers.
source [file join [file dirname [info script]] grt_layers.tcl]
puts "cts_fishbone_balance: routing a trial"
global_route -allow_congestion -congestion_iterations 10
estimate_parasitics -global_routing

# Delay the early branches, since the tree builder balances no branch below a rib against
# another. Each round puts a clkbuf_2 (about 0.17 ns at the slow corner on the trial route) in
# front of a rib driver whose latest branch has room for it, or else in front of every branch of
# that rib whose earliest sink lies more than the window below the latest arrival and which has
# room for it. Drive-1 cells are barred from clock nets, so no branch head is made smaller.
# The trial route is kept as it is: the new buffers sit on the pins that they take over, and
# rerouting the ribs in congestion moved the latest arrival by 0.4 ns between rounds.
set step 0.17
set window 0.2
for { set round 1 } { $round <= 16 } { incr round } {
  set arrivals [fishbone_branch_arrivals]
  lassign [fishbone_span $arrivals] earliest target
  puts [format "cts_fishbone_balance: round %d: %d branches, arrivals %.3f to %.3f ns" \
    $round [dict size $arrivals] $earliest $target]

  # Group the branches by rib driver
  set ribs {}
  dict for {branch span} $arrivals {
    set rib [[[fishbone_clock_pin $branch] getNet] getFirstOutput]
    dict lappend ribs [$rib getInst] $branch
  }

  set delayed_ribs 0
  set buffered 0
  dict for {rib branches} $ribs {
    set latest [tcl::mathfunc::max {*}[lmap branch $branches { lindex [dict get $arrivals $branch] 1 }]]
    if { $target - $latest >= $step } {
      fishbone_delay_buffer $rib
      incr delayed_ribs
      continue
    }
    foreach branch $branches {
      lassign [dict get $arrivals $branch] first last
      if { $target - $window - $first >= $step / 2 && $target - $last >= $step } {
        fishbone_delay_buffer $branch
        incr buffered
      }
    }
  }
  puts "cts_fishbone_balance: round $round: $delayed_ribs rib drivers and $buffered branches delayed by a buffer"
  if { $delayed_ribs + $buffered == 0 } {
    break
  }
  estimate_parasitics -global_routing
}
set arrivals [fishbone_branch_arrivals]
lassign [fishbone_span $arrivals] earliest latest
puts [format "cts_fishbone_balance: core_clk arrivals %.3f to %.3f ns on the trial route, skew %.3f ns, %d delay buffers" \
  $earliest $latest [expr { $latest - $earliest }] $::fishbone_delay_count]

# Name the latest branches
foreach {branch span} [lrange [lsort -stride 2 -index {1 1} -real -decreasing $arrivals] 0 19] {
  puts [format "cts_fishbone_balance: late branch %s (%s): %.3f to %.3f ns" [$branch getName] \
    [[$branch getMaster] getName] {*}$span]
}

# Drop the trial route, which the global route stage makes again
grt::clear_route_guides
foreach net [$block getNets] {
  $net clearGuides
}

# Free the drive-1 cells that the tree hook barred, for the repair of data paths
unset_dont_use {sky130_fd_sc_hd__clkinv_1 sky130_fd_sc_hd__inv_1 sky130_fd_sc_hd__clkbuf_1}

# Estimate clock wires on met3 and met4 again for the repair
# The tree hook set met1 and met2 for the leaf trees, which would overstate the backbone.
foreach corner $::env(CORNERS) {
  set_wire_rc -corner $corner -clock -layers {met3 met4}
}
estimate_parasitics -placement
lassign [fishbone_span [fishbone_branch_arrivals]] earliest latest
puts [format "cts_fishbone_balance: core_clk arrivals %.3f to %.3f ns with placement parasitics" $earliest $latest]

# Repair timing on the balanced tree
source [file join [file dirname [info script]] cts_repair.tcl]
