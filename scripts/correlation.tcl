# Parasitic correlation tables

# Read a setting from the environment
proc setting {name {default ""}} {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  if { $default eq "" } {
    error "correlation: $name is not set"
  }
  return $default
}

set step [setting CORRELATION_STEP]
set database [setting CORRELATION_ODB]
set folder [setting CORRELATION_DIR]
set corner_name [setting CORRELATION_CORNER slow]
set path_count [setting CORRELATION_PATHS 200]
set min_length [setting CORRELATION_MIN_LENGTH 100]
if { $step ni {extracted estimated} } {
  error "correlation: CORRELATION_STEP is '$step', not extracted or estimated"
}
# The net table takes the routed-wire RC, the estimate its own
if { $step eq "extracted" } {
  set rc_file [setting WIRE_PARASITICS_FILE]
} else {
  set rc_file [setting LAYER_PARASITICS_FILE]
}
foreach file [list $database $rc_file [setting SDC_FILE]] {
  if { ![file readable $file] } {
    error "correlation: cannot read $file"
  }
}
file mkdir $folder

# Load the database
puts "correlation: $step: reading $database"
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $database
source $rc_file
set block [ord::get_db_block]
set scene [sta::find_scene $corner_name]
if { $scene eq "NULL" } {
  error "correlation: no corner $corner_name among [sta::scenes]"
}

# Read the constraints as mode func reads them, with the tree built
proc read_constraints {} {
  unset -nocomplain ::env(TEST_PINS_FREE)
  set ::clock_tree_built 1
  source $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
}

# The parasitic annotation: the count of partly annotated drivers and the unannotated drivers
proc annotation_report {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  if { ![regexp {Found (\d+) unannotated drivers} $text -> count]
       || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial] } {
    error "correlation: cannot read the parasitic annotation report"
  }
  set drivers {}
  set section {}
  foreach line [split $text \n] {
    set line [string trim $line]
    if { [regexp {^Found \d+ unannotated} $line] } {
      set section unannotated
    } elseif { [regexp {^Found \d+ partially} $line] } {
      set section partial
    } elseif { $line ne "" && $section eq "unannotated" } {
      lappend drivers $line
    } elseif { $line ne "" && $section ne "partial" } {
      error "correlation: unexpected line in the parasitic annotation report: $line"
    }
  }
  if { [llength $drivers] != $count } {
    error "correlation: the annotation report lists [llength $drivers] unannotated drivers, not $count"
  }
  return [dict create partial $partial drivers [lsort $drivers]]
}

# Look up a layer's RC in ohm and fF per um, or a cut's ohm
proc layer_rc {layer} {
  set resistance [est::layer_resistance $layer $::scene]
  set capacitance [est::layer_capacitance $layer $::scene]
  if { [$layer getType] eq "CUT" } {
    set values [list $resistance 0.0]
  } else {
    set values [list [expr { $resistance * 1e-6 }] [expr { $capacitance * 1e9 }]]
  }
  if { $resistance <= 0 || ([$layer getType] ne "CUT" && $capacitance <= 0) } {
    error "correlation: [$layer getName] has no layer RC at corner $::corner_name"
  }
  return $values
}

# Sum one net's routed length by layer and its vias by cut layer
proc route_shape {wire} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set lengths [dict create]
  set cuts [dict create]
  set points [dict create]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set last {}
  while { 1 } {
    set opcode [$decoder next]
    if { $opcode == $::odb::dbWireDecoder_END_DECODE } {
      break
    }
    switch $opcode \
      $::odb::dbWireDecoder_PATH {
        set last {}
      } \
      $::odb::dbWireDecoder_JUNCTION - \
      $::odb::dbWireDecoder_SHORT - \
      $::odb::dbWireDecoder_VWIRE {
        set junction [$decoder getJunctionValue]
        if { ![dict exists $points $junction] } {
          error "correlation: cannot follow the wire of [[$wire getNet] getName] at junction $junction"
        }
        set last [dict get $points $junction]
      } \
      $::odb::dbWireDecoder_POINT - \
      $::odb::dbWireDecoder_POINT_EXT {
        set point [lrange [$decoder getPoint] 0 1]
        if { $last ne "" } {
          set run [expr { abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1]) }]
          dict incr lengths [[$decoder getLayer] getName] $run
        }
        set last $point
        dict set points [$decoder getJunctionId] $point
      } \
      $::odb::dbWireDecoder_VIA - \
      $::odb::dbWireDecoder_TECH_VIA {
        if { $opcode == $::odb::dbWireDecoder_VIA } {
          set via [$decoder getVia]
        } else {
          set via [$decoder getTechVia]
        }
        set cut [[$via getBottomLayer] getUpperLayer]
        set count 0
        foreach box [$via getBoxes] {
          if { [$box getTechLayer] eq $cut } {
            incr count
          }
        }
        dict lappend cuts [$cut getName] [expr { max($count, 1) }]
        dict set points [$decoder getJunctionId] $last
      }
  }
  $decoder -delete
  dict for {name run} $lengths {
    dict set lengths $name [expr { double($run) / $dbu }]
  }
  return [list $lengths $cuts]
}

# Estimate each long net from its routed wires
proc write_nets {file} {
  set tech [ord::get_db_tech]
  set stream [open $file w]
  puts $stream "# design [$::block getName] corner $::corner_name min_length_um $::min_length"
  puts $stream [join {net length_um layer layers vias r_ohm c_ff} "\t"]
  set count 0
  foreach net [$::block getNets] {
    if { [$net getSigType] in {POWER GROUND} } {
      continue
    }
    set wire [$net getWire]
    if { $wire eq "NULL" } {
      continue
    }
    lassign [route_shape $wire] lengths cuts
    if { [tcl::mathop::+ 0 {*}[dict values $lengths]] < $::min_length } {
      continue
    }
    set resistance 0.0
    set capacitance 0.0
    set total 0.0
    set main ""
    set layers {}
    dict for {name run} $lengths {
      lassign [layer_rc [$tech findLayer $name]] r c
      set resistance [expr { $resistance + $r * $run }]
      set capacitance [expr { $capacitance + $c * $run }]
      set total [expr { $total + $run }]
      if { $main eq "" || $run > [dict get $lengths $main] } {
        set main $name
      }
      lappend layers [format "%s:%.2f" $name $run]
    }
    set vias {}
    dict for {name counts} $cuts {
      set r [lindex [layer_rc [$tech findLayer $name]] 0]
      foreach cut_count $counts {
        set resistance [expr { $resistance + $r / $cut_count }]
      }
      lappend vias "$name:[llength $counts]"
    }
    puts $stream [join [list [$net getName] [format %.2f $total] $main [join $layers ,] [join $vias ,] \
      [format %.3f $resistance] [format %.4f $capacitance]] "\t"]
    incr count
  }
  puts $stream "# end"
  close $stream
  puts "correlation: $count nets over $::min_length um in $file"
}

# Extract with the kit's OpenRCX rules and its via resistance
proc extract_with_kit {rules spef} {
  set kit $::env(PDK_ROOT)/sky130A
  set rule_file $kit/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
  set lef_file $kit/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__$rules.tlef
  foreach file [list $rule_file $lef_file] {
    if { ![file readable $file] } {
      error "correlation: cannot read $file"
    }
  }

  # Set each cut's resistance from the kit's LEF, because the database keeps the platform's nominal values
  set stream [open $lef_file]
  set text [read $stream]
  close $stream
  foreach section [lrange [split [string map [list "\nLAYER " \x01] $text] \x01] 1 end] {
    if { [regexp {^(\w+)\s+TYPE CUT ;} $section -> name]
         && [regexp {\n\s*RESISTANCE ([\d.]+) ;} $section -> value] } {
      set layer [[ord::get_db_tech] findLayer $name]
      if { $layer ne "NULL" } {
        $layer setResistance $value
        puts "correlation: extracted: $name at $value ohm a cut"
      }
    }
  }

  puts "correlation: extracted: extracting with $rule_file into $spef"
  define_process_corner -ext_model_index 0 $::corner_name
  extract_parasitics -ext_model_file $rule_file
  write_spef $spef
}

# Find the worst setup endpoints at the corner, each once, over every path group
proc worst_ends {count} {
  set ends [find_timing_paths -path_delay max -scenes $::corner_name -group_path_count $count \
              -endpoint_path_count 1 -sort_by_slack]
  set worst {}
  foreach entry [lsort -real -index 0 [lmap end $ends { list [sta::time_sta_ui [$end slack]] $end }]] {
    set end [lindex $entry 1]
    set name [get_full_name [$end pin]]
    if { ![dict exists $worst $name] && [dict size $worst] < $count } {
      dict set worst $name $end
    }
  }
  return [dict values $worst]
}

# Find the clock arrival at the launching register, or 0 for a port
# Of the clock pin's rise and fall arrivals, the latest one before the launch is taken, because the
# path keeps no transition for its clock pin.
proc launch_latency {path} {
  set start [$path start_path]
  set pins [$path pins]
  set clock_pin [lindex $pins [expr { [lsearch -exact $pins [$start pin]] + 1 }]]
  if { $clock_pin eq "" || [$clock_pin instance] ne [[$start pin] instance] } {
    return 0.0
  }
  set latency ""
  set vertex [lindex [$clock_pin vertices] 0]
  foreach transition {rise fall} {
    set worst [sta::vertex_worst_arrival_path_rf $vertex $transition max]
    if { $worst eq "NULL" } {
      continue
    }
    set arrival [$worst arrival]
    if { $arrival <= [$start arrival] && ($latency eq "" || $arrival > $latency) } {
      set latency $arrival
    }
  }
  if { $latency eq "" } {
    error "correlation: no clock arrival at [get_full_name $clock_pin]"
  }
  return [sta::time_sta_ui $latency]
}

# Format an endpoint with its startpoint, data arrival, slack and launch clock latency
proc path_line {end} {
  set path [$end path]
  return [join [list [get_full_name [$end pin]] [get_full_name [[$path start_path] pin]] \
    [format %.4f [sta::time_sta_ui [$end data_arrival_time]]] [format %.4f [sta::time_sta_ui [$end slack]]] \
    [format %.4f [launch_latency $path]]] "\t"]
}

# Report each endpoint's worst path pin by pin, for the split into clock, cell and net delay
proc write_path_pins {pins file} {
  file delete $file
  sta::redirect_file_append_begin $file
  foreach pin $pins {
    report_checks -path_delay max -scenes $::corner_name -to $pin -format json
  }
  sta::redirect_file_end
  puts "correlation: $::step: [llength $pins] paths pin by pin in $file"
}

# Write the header line of a path table
proc path_header {stream} {
  puts $stream [join {endpoint startpoint arrival_ns slack_ns clock_ns} "\t"]
}

if { $step eq "extracted" } {
  set rules [setting CORRELATION_EXTRACT none]
  if { $rules eq "none" } {
    set spef [setting CORRELATION_SPEF]
    set origin given
    if { ![file readable $spef] } {
      error "correlation: cannot read $spef"
    }
  }
  write_nets $folder/nets.tsv

  # Extract here only on request, for want of sign-off's SPEF
  if { $rules ne "none" } {
    set spef $folder/extracted_$rules.spef
    set origin kit_$rules
    extract_with_kit $rules $spef
  }
  set stream [open $spef]
  set head [read $stream 4096]
  close $stream
  if { ![regexp -line {^\*DESIGN\s+"?([^"\s]+)} $head -> spef_design] || $spef_design ne [$block getName] } {
    error "correlation: $spef is not a SPEF of [$block getName]"
  }

  # Time the slow corner with the extracted parasitics
  # Read the SPEF again after the constraints, because set_load in them is timed wrongly until then.
  read_spef -corner $corner_name $spef
  read_constraints
  read_spef -corner $corner_name $spef
  set annotation [annotation_report]
  if { [dict get $annotation partial] > 0 } {
    error "correlation: extracted: [dict get $annotation partial] drivers have loads without extracted wires"
  }
  set stream [open $folder/unannotated_extracted.txt w]
  puts $stream [join [dict get $annotation drivers] \n]
  close $stream
  puts "correlation: extracted: [llength [dict get $annotation drivers]] drivers unannotated"
  set ends [worst_ends $path_count]
  if { [llength $ends] < $path_count } {
    error "correlation: only [llength $ends] setup endpoints at $corner_name"
  }
  set stream [open $folder/paths_extracted.tsv w]
  puts $stream "# design [$block getName] corner $corner_name spef [file normalize $spef] extraction $origin"
  path_header $stream
  foreach end $ends {
    puts $stream [path_line $end]
  }
  puts $stream "# end"
  close $stream
  puts [format "correlation: extracted: %s WNS %.3f ns over %d endpoints" $corner_name \
    [sta::time_sta_ui [[lindex $ends 0] slack]] [llength $ends]]

  # Take the pins first, because a report deletes the path ends found before it
  write_path_pins [lmap end $ends { $end pin }] $folder/paths_extracted.json
} else {
  set listing $folder/paths_extracted.tsv
  if { ![file readable $listing] } {
    error "correlation: cannot read $listing; run the extracted step first"
  }

  # Time the same endpoints with the global-route estimate of the netlist that was extracted.
  # The guides that a database keeps cannot serve: on run clean_246d5f9 the ECO's database kept
  # guides that reached no load pin of the clock trunk and only some pins of 21,402 other nets, and
  # the estimate left those wires out (WNS +0.888 ns against +0.350 ns extracted). So this session
  # takes the fillers and every signal wire out of its own copy of the database, which it never
  # writes, and routes it globally again as the flow's global route stage does: pin access, the
  # layers and adjustments that the flow and the ECO share, then the flow's global route.
  read_constraints
  remove_fillers
  set cleared 0
  foreach net [$block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
  grt::clear_route_guides
  puts "correlation: estimated: signal wires of $cleared nets taken out for a new global route"
  source $::env(FLOW_SCRIPTS)/grt_layers.tcl
  pin_access
  global_route -allow_congestion {*}[setting GLOBAL_ROUTE_ARGS {-congestion_iterations 30}]
  estimate_parasitics -global_routing -spef_file $folder/estimated.spef

  # Every driver must have its wires in the estimate, but for those that the extraction left
  # unannotated too
  set annotation [annotation_report]
  if { [dict get $annotation partial] > 0 } {
    error "correlation: estimated: [dict get $annotation partial] drivers have loads without estimated wires"
  }
  set extracted_list $folder/unannotated_extracted.txt
  if { ![file readable $extracted_list] } {
    error "correlation: cannot read $extracted_list; run the extracted step first"
  }
  set stream [open $extracted_list]
  set known [split [string trim [read $stream]] \n]
  close $stream
  set bare [lmap name [dict get $annotation drivers] { expr { $name in $known ? [continue] : $name } }]
  if { [llength $bare] > 0 } {
    error "correlation: estimated: [llength $bare] drivers have no estimated wires and extracted ones, first [lindex $bare 0]"
  }
  puts "correlation: estimated: [llength [dict get $annotation drivers]] drivers unannotated, as in the extraction"
  puts [format "correlation: estimated: %s WNS %.3f ns" $corner_name \
    [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  set input [open $listing]
  set stream [open $folder/paths_estimated.tsv w]
  puts $stream "# design [$block getName] corner $corner_name database [file normalize $database]"
  path_header $stream
  set found 0
  set pins {}
  foreach line [split [read $input] \n] {
    if { $line eq "" || [string match "#*" $line] || [string match "endpoint\t*" $line] } {
      continue
    }
    set name [lindex [split $line \t] 0]
    set pin [get_pins -quiet $name]
    if { $pin eq "" } {
      set pin [get_ports -quiet $name]
    }
    if { $pin eq "" } {
      puts "correlation: estimated: endpoint $name is not in $database"
      continue
    }
    set ends [find_timing_paths -path_delay max -scenes $corner_name -to $pin -endpoint_path_count 1]
    if { [llength $ends] == 0 } {
      puts "correlation: estimated: no setup path to $name"
      continue
    }
    puts $stream [path_line [lindex $ends 0]]
    lappend pins $pin
    incr found
  }
  close $input
  puts $stream "# end"
  close $stream
  write_path_pins $pins $folder/paths_estimated.json
  puts "correlation: estimated: $found endpoints timed"
}

puts "correlation: $step: done"
