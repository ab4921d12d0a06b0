# Clock tree report

set started [clock milliseconds]

proc progress { text } {
  puts [format "clock_tree_report: %s (%.1f s)" $text [expr { ([clock milliseconds] - $::started) / 1000.0 }]]
}

proc setting { name args } {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  if { [llength $args] } {
    return [lindex $args 0]
  }
  error "clock_tree_report: the setting $name is missing"
}

proc readable { path } {
  if { ![file isfile $path] || ![file readable $path] } {
    error "clock_tree_report: cannot read $path"
  }
  return $path
}

proc number { name default } {
  set value [setting $name $default]
  if { ![string is double -strict $value] || $value <= 0 } {
    error "clock_tree_report: $name must be a positive number of ns, not '$value'"
  }
  return $value
}

set odb_file [readable [setting CLOCK_ODB]]
set spef_file [setting CLOCK_SPEF ""]
if { $spef_file ne "" } {
  readable $spef_file
}
# The specification's limits at the slow corner, unless overridden
set insertion_limit [number CLOCK_INSERTION_LIMIT 3.5]
set skew_limit [number CLOCK_SKEW_LIMIT 0.6]
set stage [file rootname [file tail $odb_file]]
set report_file [setting CLOCK_REPORT [file join [setting REPORTS_DIR] clock_tree_$stage.rpt]]
file mkdir [file dirname $report_file]

# Slow corner only
define_corners slow
foreach library [setting SLOW_LIB_FILES] {
  read_liberty -corner slow [readable $library]
}
progress "reading $odb_file"
read_db $odb_file
set block [ord::get_db_block]

# Constraints of func, with port budgets counted from the tree
# The test controls are held, as sign-off holds them, so the flow's TEST_PINS_FREE is dropped.
set ::env(MODE) func
unset -nocomplain ::env(TEST_PINS_FREE)
set ::clock_tree_built 1
source [readable [setting SDC_FILE]]
set_propagated_clock [all_clocks]

# Layer RC of the slow corner
# Only the slow corner's lines of the file are applied, because it also sets the fast corner, which
# this session does not define.
set rc_file [open [readable [setting LAYER_PARASITICS_FILE]]]
foreach line [split [read $rc_file] \n] {
  if { [regexp {^\s*(#|$)} $line] || ([regexp -- {-corner\s+(\S+)} $line -> corner] && $corner ne "slow") } continue
  eval $line
}
close $rc_file

# Parasitics
# A database from global routing on keeps its routes, which serve when no SPEF is given.
set guided 0
foreach net [$block getNets] {
  if { [llength [$net getGuides]] } {
    set guided 1
    break
  }
}
if { $spef_file ne "" } {
  read_spef $spef_file
  set parasitics "SPEF [file tail $spef_file]"
} elseif { $guided } {
  estimate_parasitics -global_routing
  set parasitics "estimated from the global routes"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
progress "parasitics $parasitics"

# Update the arrivals once, because the path iterators below read them without a search
sta::worst_slack_cmd max
progress "timing updated"

# Trace a clock from its port through buffers, inverters and clock gates
# Flip-flop sinks are the clock pins of the clock's edge-triggered registers as OpenSTA finds them,
# and macro sinks are the SRAMs' clk0 and clk1 pins. Any other load is listed apart.
proc trace_tree { clock } {
  set block [ord::get_db_block]
  set register_pins {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    dict set register_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $pin
  }
  set registers {}
  foreach cell [all_registers -clock $clock -cells] {
    dict set registers [[sta::sta_to_db_inst $cell] getName] 1
  }

  set sinks {}
  set cells {buffer 0 inverter 0 gate 0 logic 0}
  set masters {}
  set others {}
  set port [$block findBTerm $clock]
  if { $port eq "NULL" || [$port getNet] eq "NULL" } {
    error "clock_tree_report: no net on the $clock port"
  }
  set frontier [list [list [$port getNet] 0 0]]
  set seen {}
  while { [llength $frontier] } {
    set frontier [lassign $frontier entry]
    lassign $entry net gated depth
    if { [dict exists $seen $net] } continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] || [$iterm getSigType] in {POWER GROUND} } continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin_name [[$iterm getMTerm] getName]
      set name "[$inst getName]/$pin_name"
      if { [$master isBlock] } {
        if { $pin_name in {clk0 clk1} } {
          dict set sinks $name [list macro $gated $depth [sta::find_pin $name]]
        } else {
          lappend others $name
        }
      } elseif { [string match sky130_fd_sc_hd__sdlclkp_* [$master getName]] && $pin_name eq "CLK" } {
        dict incr cells gate
        dict incr masters [$master getName]
        lappend frontier [list [[$inst findITerm GCLK] getNet] 1 [expr { $depth + 1 }]]
      } elseif { [dict exists $register_pins $name] } {
        dict set sinks $name [list flop $gated $depth [dict get $register_pins $name]]
      } elseif { $pin_name eq "DIODE" } {
        continue
      } elseif { [dict exists $registers [$inst getName]] } {
        lappend others $name
      } else {
        set cell [sta::find_liberty_cell [$master getName]]
        if { $cell ne "NULL" && [$cell is_buffer] } {
          dict incr cells buffer
        } elseif { $cell ne "NULL" && [$cell is_inverter] } {
          dict incr cells inverter
        } else {
          dict incr cells logic
        }
        dict incr masters [$master getName]
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
            lappend frontier [list [$output getNet] $gated [expr { $depth + 1 }]]
          }
        }
      }
    }
  }
  set missing [lmap name [dict keys $register_pins] { expr { [dict exists $sinks $name] ? [continue] : $name } }]
  return [list $sinks $cells $masters $others $missing]
}

# Latest arrival of the clock's rising edge at a pin, in ns from the port; empty if none propagates
proc rising_arrival { pin clock } {
  if { $pin eq "NULL" || $pin eq "" } {
    error "clock_tree_report: a sink of $clock is unknown to OpenSTA"
  }
  set edge_time [[sta::find_clock $clock] time rise]
  set latest ""
  foreach vertex [$pin vertices] {
    foreach transition {rise fall} {
      set paths [$vertex path_iterator $transition max]
      while { [$paths has_next] } {
        set path [$paths next]
        if { ![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> name] || $name ne $clock } continue
        set arrival [sta::time_sta_ui [expr { [$path arrival] - $edge_time }]]
        if { $latest eq "" || $arrival > $latest } {
          set latest $arrival
        }
      }
      $paths finish
    }
  }
  return $latest
}

proc statistics { arrivals } {
  set values [lsort -real [dict values $arrivals]]
  if { ![llength $values] } {
    return {count 0}
  }
  set earliest [lindex $values 0]
  set latest [lindex $values end]
  set mean [expr { [tcl::mathop::+ {*}$values] / double([llength $values]) }]
  return [list count [llength $values] min $earliest mean $mean max $latest skew [expr { $latest - $earliest }]]
}

# Measure one clock and write its section of the report
proc measure { clock channel } {
  progress "tracing $clock"
  lassign [trace_tree $clock] sinks cells masters others missing
  set arrivals {}
  set unclocked {}
  dict for {name info} $sinks {
    set arrival [rising_arrival [lindex $info 3] $clock]
    if { $arrival eq "" } {
      lappend unclocked $name
    } else {
      dict set arrivals $name $arrival
    }
  }
  set port_arrival [rising_arrival [sta::find_pin $clock] $clock]
  progress [format "%s reaches %d sinks through %d buffers, %d inverters, %d clock gates and %d other cells" $clock \
    [dict size $sinks] [dict get $cells buffer] [dict get $cells inverter] [dict get $cells gate] [dict get $cells logic]]

  set groups {all {* *} flops {flop *} macros {macro *} gated {* 1} free {* 0}}
  puts $channel "Clock $clock"
  puts $channel ""
  puts $channel [format "Tree cells: %d buffers, %d inverters, %d clock gates, %d other cells" \
    [dict get $cells buffer] [dict get $cells inverter] [dict get $cells gate] [dict get $cells logic]]
  if { $port_arrival eq "" } {
    puts $channel "Arrival at the port: none"
  } else {
    puts $channel [format "Arrival at the port: %.3f ns" $port_arrival]
  }
  set depths [lsort -integer [lmap info [dict values $sinks] { lindex $info 2 }]]
  if { [llength $depths] } {
    puts $channel [format "Cells from the port to a sink: %d to %d" [lindex $depths 0] [lindex $depths end]]
  }
  puts $channel ""
  puts $channel [format "%-36s %6s" "Tree cell" Count]
  foreach {name count} [lsort -stride 2 -index 0 $masters] {
    puts $channel [format "%-36s %6d" $name $count]
  }
  puts $channel ""
  puts $channel [format "%-8s %7s %9s %9s %9s %9s" Sinks Count "Min (ns)" "Mean (ns)" "Max (ns)" "Skew (ns)"]
  set summary {}
  dict for {group pattern} $groups {
    set members [dict filter $arrivals script {name arrival} {
      lassign [dict get $sinks $name] kind gated depth
      expr { [string match [lindex $pattern 0] $kind] && [string match [lindex $pattern 1] $gated] }
    }]
    set figures [statistics $members]
    dict set summary $group $figures
    if { [dict get $figures count] } {
      puts $channel [format "%-8s %7d %9.3f %9.3f %9.3f %9.3f" $group [dict get $figures count] \
        [dict get $figures min] [dict get $figures mean] [dict get $figures max] [dict get $figures skew]]
    } else {
      puts $channel [format "%-8s %7d" $group 0]
    }
  }

  foreach {title order} {"Ten earliest sinks" -increasing "Ten latest sinks" -decreasing} {
    puts $channel ""
    puts $channel $title
    puts $channel [format "%9s  %-5s %-5s %5s  %s" "Arr (ns)" Kind Gated Depth Pin]
    foreach {name arrival} [lrange [lsort -real $order -stride 2 -index 1 $arrivals] 0 19] {
      lassign [dict get $sinks $name] kind gated depth pin
      puts $channel [format "%9.3f  %-5s %-5s %5d  %s" $arrival $kind [expr { $gated ? "yes" : "no" }] $depth [get_full_name $pin]]
    }
  }

  if { [llength $others] } {
    puts $channel ""
    puts $channel "Other loads on the tree, left out of the figures: [llength $others]"
    foreach name [lrange $others 0 19] {
      puts $channel "  $name"
    }
  }
  puts $channel ""
  return [list $summary $cells $unclocked $missing [dict size $sinks]]
}

set channel [open $report_file w]
puts $channel "Clock tree report for $stage"
puts $channel ""
puts $channel "Database: $odb_file"
puts $channel "Corner: slow (ss, 1.60 V, 100 C), mode func, propagated clocks, late arrivals with the SDC's derates"
puts $channel "Parasitics: $parasitics"
puts $channel [format "Limits: insertion delay %.3f ns, skew %.3f ns" $insertion_limit $skew_limit]
puts $channel ""

set failures {}
foreach clock {core_clk ring_clk} {
  lassign [measure $clock $channel] summary cells unclocked missing sink_count
  set all [dict get $summary all]
  set tree_cells [expr { [dict get $cells buffer] + [dict get $cells inverter] }]
  set problems {}
  if { $sink_count == 0 || [dict get $all count] == 0 } {
    lappend problems "$clock reaches no sink with an arrival"
  }
  if { $tree_cells == 0 } {
    lappend problems "$clock has no clock tree: its port drives the sinks without a buffer"
  }
  if { [llength $unclocked] } {
    lappend problems "[llength $unclocked] sinks of $clock have no propagated arrival, e.g. [lindex $unclocked 0]"
  }
  if { [llength $missing] } {
    lappend problems "[llength $missing] register clock pins of $clock are off the traced tree, e.g. [lindex $missing 0]"
  }
  foreach problem $problems {
    puts "clock_tree_report: FAIL  $problem"
    puts $channel "FAIL  $problem"
    lappend failures $problem
  }

  if { [dict get $all count] } {
    foreach group {all flops macros gated free} {
      set figures [dict get $summary $group]
      if { [dict get $figures count] == 0 } {
        puts [format "clock_tree_report: %-8s %-6s no sinks" $clock $group]
        continue
      }
      puts [format "clock_tree_report: %-8s %-6s %6d sinks, arrival min %.3f mean %.3f max %.3f ns, skew %.3f ns" \
        $clock $group [dict get $figures count] [dict get $figures min] [dict get $figures mean] \
        [dict get $figures max] [dict get $figures skew]]
    }
  }

  # Judge only the core tree against the specification's limits
  if { $clock ne "core_clk" || [llength $problems] } continue
  set insertion [dict get $all max]
  set skew [dict get $all skew]
  foreach {quantity value limit} [list "insertion delay" $insertion $insertion_limit skew $skew $skew_limit] {
    set verdict [expr { $value <= $limit ? "PASS" : "FAIL" }]
    set line [format "%s  core_clk %s %.3f ns, limit %.3f ns" $verdict $quantity $value $limit]
    puts "clock_tree_report: $line"
    puts $channel $line
    if { $verdict eq "FAIL" } {
      lappend failures "core_clk $quantity"
    }
  }
  puts $channel ""
}

# OpenSTA's own summary of both trees, for comparison
close $channel
sta::redirect_file_append_begin $report_file
puts "OpenSTA report_clock_latency"
report_clock_latency -clocks {core_clk ring_clk}
sta::redirect_file_end

progress "report in $report_file"
if { [llength $failures] } {
  puts "clock_tree_report: FAIL  [join $failures {; }]"
  exit 1
}
puts [format "clock_tree_report: PASS  core_clk insertion delay and skew within %.3f ns and %.3f ns" $insertion_limit $skew_limit]
