# Detailed route of an ECO round, then its antenna repair, fill and the written result
# Sourced by eco.tcl after its edits and global route, and by eco_resume.tcl, which routes in a new
# session a round whose route stopped. Either sets ::eco_resumed, and round and changed at the global level.

# Clear every other signal wire in the first round, so that the detailed route starts from the guides alone
# Routing only the changed nets left about 9,700 shorts and spacing violations against the kept
# wires in the congested centre on run clean_c99f0a7, since the router never moves a wire that it
# keeps. With every wire cleared it routes the block as the flow does. A later round changes few
# nets and routes only those; should that route leave violations, the round clears every wire and
# routes the block as the first round does.
proc clear_all_wires {} {
  set cleared 0
  foreach net [[ord::get_db_block] getNets] {
    if { ![$net isSpecial] && [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  return $cleared
}
if { $round == 1 && !$::eco_resumed } {
  puts "eco: round $round: wires of [clear_all_wires] more nets cleared for a full detailed route"
}

# Describe a pin that lost its access point, and clear its net's wires
# The pin's cell and its row neighbours are listed with what the ECO did to them, to find the cause.
proc clear_unreachable_pin { name } {
  upvar #0 changed changed
  set block [ord::get_db_block]
  set iterm [$block findITerm $name]
  if { $iterm eq "NULL" } {
    error "eco: no pin $name"
  }
  set inst [$iterm getInst]
  set net [$iterm getNet]
  set box [$inst getBBox]
  puts "eco: no access point at $name ([[$inst getMaster] getName],\
    [expr { [info exists changed([$inst getName])] ? "changed" : "unchanged" }],\
    net [expr { $net eq "NULL" ? "none" : [$net getName] }])"
  foreach other [$block getInsts] {
    set other_box [$other getBBox]
    if { $other eq $inst || [$other_box yMin] != [$box yMin] \
         || [$other_box xMax] < [$box xMin] - 2000 || [$other_box xMin] > [$box xMax] + 2000 } {
      continue
    }
    puts "eco:   neighbour [$other getName] [[$other getMaster] getName] at [$other getLocation],\
      [expr { [info exists changed([$other getName])] ? "changed" : "unchanged" }]"
  }
  if { $net ne "NULL" && [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}

# Route the changed nets in detail
# A pin without an access point stops the router (DRT-1231) on a net that the ECO did not touch.
# The error carries no pin name, so the router's messages are kept and the named pins' nets cleared.
# The router keeps its own copy of the block from one route to the next within a session, and on
# run clean_00a4557 each route run again in the session after such a stop began from the stopped
# one's violations and never lowered them (2,534 in the second round). With ECO_RESUME_OUT set, the
# round therefore writes its database, guides and list of changed cells there and ends, and
# eco_resume.tcl routes it in a session of its own; without it, the route is run again in this
# session, a bounded number of times.
proc write_resume { out } {
  upvar #0 changed changed
  write_db $out.odb
  write_guides $out.guide
  set channel [open $out.changed w]
  puts $channel [array names changed]
  close $channel
  puts "eco: round $::round: wrote $out.odb to route in a new session"
  exit
}

# A route runs the router's 64 iterations unless ECO_ROUTE_END_ITER sets fewer. A cap of 30 was
# tried on run run12: the first round's full route ended with 5 violations, and the route after
# clearing their 10 nets rose to 120 and still held 6 after 23 more iterations (about 30 minutes),
# where the uncapped route had reached 0 at iteration 52 after 113 minutes.
set route_end_iter [expr { [info exists ::env(ECO_ROUTE_END_ITER)] && $::env(ECO_ROUTE_END_ITER) ne "" ? $::env(ECO_ROUTE_END_ITER) : 64 }]
proc route_changes { { end_iter "" } } {
  if { $end_iter eq "" } {
    set end_iter $::route_end_iter
  }
  set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter $end_iter -verbose 1]
  for { set attempt 1 } { $attempt <= 5 } { incr attempt } {
    set route_log ""
    file delete -force $::env(REPORTS_DIR)/eco_route_drc.rpt
    set stopped [catch { tee -variable route_log [list detailed_route {*}$route_args] } message]
    set ::route_log $route_log
    if { !$stopped } {
      return
    }
    puts "eco: detailed route stopped: $message"
    set pins [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} $route_log]
    if { [llength $pins] == 0 } {
      error $message
    }
    foreach {line pin} $pins {
      clear_unreachable_pin $pin
    }
    if { [info exists ::env(ECO_RESUME_OUT)] && $::env(ECO_RESUME_OUT) ne "" } {
      write_resume $::env(ECO_RESUME_OUT)
    }
  }
  error "eco: detailed route still stopped after [expr { $attempt - 1 }] attempts"
}
route_changes

# Count the violations that the detailed route left, from the router's last count in its log, or
# from its report where the log has none; the report is written anew by each route
proc route_violations {} {
  set counts [regexp -all -inline -line {Number of violations = (\d+)} $::route_log]
  if { [llength $counts] } {
    return [lindex $counts end]
  }
  set report $::env(REPORTS_DIR)/eco_route_drc.rpt
  if { ![file exists $report] } {
    error "eco: the detailed route left neither a count of violations nor its report"
  }
  set channel [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
  return $count
}

# Clear the wires of every net that the route's violations name, and of every net on a cell that they name
# The router keeps the wire of a net that the ECO did not touch, and on run clean_00a4557 the
# incremental routes of the second and third rounds stayed at 2,534 and 1,070 violations, mostly
# met1 and met2 shorts, through more than 20 iterations of under a second each, which the ECO then
# mended only by routing the whole block again (about 50 minutes). The report lists each
# violation's sources as net:, inst:, iterm:, bterm: and obstruction: items. The count of each
# kind is printed, so that the log tells which objects the violations lie between.
proc clear_violation_nets {} {
  set report $::env(REPORTS_DIR)/eco_route_drc.rpt
  if { ![file exists $report] } {
    error "eco: no report of the route's violations ($report)"
  }
  set block [ord::get_db_block]
  set channel [open $report]
  set text [read $channel]
  close $channel
  set kinds [dict create]
  set types [dict create]
  set nets [dict create]
  foreach {line type} [regexp -all -inline -line {^\s*violation type:\s*(.*?)\s*$} $text] {
    dict incr types $type
  }
  foreach {line sources} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
    foreach item [regexp -all -inline {\S+} $sources] {
      if { ![regexp {^(net|inst|iterm|bterm|obstruction):(.*)$} $item all kind name] } {
        dict incr kinds other
        continue
      }
      dict incr kinds $kind
      switch $kind {
        net {
          set net [$block findNet $name]
          if { $net ne "NULL" && ![$net isSpecial] } {
            dict set nets [$net getName] $net
          } else {
            dict incr kinds special_net
          }
        }
        iterm {
          set iterm [$block findITerm $name]
          if { $iterm ne "NULL" && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial] } {
            dict set nets [[$iterm getNet] getName] [$iterm getNet]
          }
        }
        inst {
          set inst [$block findInst $name]
          if { $inst ne "NULL" } {
            foreach iterm [$inst getITerms] {
              set net [$iterm getNet]
              if { $net ne "NULL" && ![$net isSpecial] } {
                dict set nets [$net getName] $net
              }
            }
          }
        }
      }
    }
  }
  puts "eco: violation types: [lsort -stride 2 -index 0 $types]"
  puts "eco: violation sources by kind: [lsort -stride 2 -index 0 $kinds]"
  set cleared 0
  dict for {name net} $nets {
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  puts "eco: wires of $cleared of the [dict size $nets] nets that the violations name cleared"
  return $cleared
}

# A route that leaves violations clears the nets that they name and routes again, three times at most.
# Should violations remain, a later round clears every wire and routes the whole block, and the first
# round, whose route was of the whole block already, routes on for the router's full 64 iterations.
proc route_until_clean { what } {
  set violations [route_violations]
  puts "eco: round $::round: the route of $what left $violations violations"
  for { set retry 1 } { $violations > 0 && $retry <= 3 } { incr retry } {
    if { [clear_violation_nets] == 0 } {
      break
    }
    route_changes
    set violations [route_violations]
    puts "eco: round $::round: the route after clearing the violations' nets ($retry) left $violations violations"
  }
  if { $violations > 0 } {
    if { $::round > 1 } {
      puts "eco: round $::round: wires of [clear_all_wires] nets cleared for a full detailed route"
    }
    route_changes 64
    set violations [route_violations]
    puts "eco: round $::round: the last route of 64 iterations left $violations violations"
  }
  return $violations
}
route_until_clean [expr { $round == 1 && !$::eco_resumed ? "the whole block" : "the changed nets" }]

# Repair antennas in up to three rounds, as the flow does after its detailed route
set antenna_rounds 0
while { [set antenna_nets [check_antennas]] > 0 && $antenna_rounds < 3 } {
  incr antenna_rounds
  puts "eco: round $round: antenna repair $antenna_rounds on $antenna_nets nets"
  # Route the nets that get diodes globally too, so that the guides that the ECO writes reach every
  # diode: the correlation's estimate reads them, and on run eco_cffd478 they missed 182 pins, the
  # antenna diodes of the ECO's own repair among them (EST-0026). A global route that stops is
  # reported and the guides are left as they were; the detailed route does not need them.
  set guides_updated [expr { ![catch { global_route -start_incremental } message] }]
  if { !$guides_updated } {
    puts "eco: round $round: WARNING guides not updated for the antenna diodes: $message"
  }
  repair_antennas
  if { $guides_updated && [catch { global_route -end_incremental -allow_congestion } message] } {
    puts "eco: round $round: WARNING guides not updated for the antenna diodes: $message"
  }
  route_changes
  route_until_clean "the antenna repair"
}
set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas_$round.log]
puts "eco: round $round: $antenna_rounds antenna repair rounds, $antenna_nets nets over after them"

# Fill and connect the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(ECO_OUT)
write_guides $::env(ECO_GUIDES_OUT)
puts "eco: round $round: wrote $::env(ECO_OUT)"
