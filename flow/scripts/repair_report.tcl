# Electrical and hold report for each corner

foreach name {REPORT_ODB REPORT_PARASITICS REPORT_LABEL SENLIS_SDC} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    error "report: $name is not set"
  }
}
if { ![file readable $::env(REPORT_ODB)] } {
  error "report: cannot read $::env(REPORT_ODB)"
}

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set_thread_count 4
puts "report: reading $::env(REPORT_ODB)"
read_db $::env(REPORT_ODB)
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built 1
source $::env(SENLIS_SDC)
set_propagated_clock [all_clocks]

# Load parasitics: placement, global routes or one SPEF a corner (CORNER=FILE pairs)
set parasitics $::env(REPORT_PARASITICS)
if { $parasitics eq "placement" } {
  estimate_parasitics -placement
} elseif { $parasitics eq "global_routing" } {
  if { ![grt::have_routes] } {
    error "report: $::env(REPORT_ODB) holds no global routes"
  }
  estimate_parasitics -global_routing
} else {
  foreach pair [split $parasitics ","] {
    lassign [split $pair "="] corner spef
    if { ![file readable $spef] } {
      error "report: cannot read $spef"
    }
    puts "report: reading $spef for corner $corner"
    read_spef -corner $corner $spef
  }
}

# Count the pins over each limit, each pin once
proc violators { check corner } {
  sta::redirect_string_begin
  report_check_types -$check -violators -corner $corner
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if { [string match "*(VIOLATED)*" $line] } {
      lappend pins [lindex $line 0]
    }
  }
  return [lsort -unique $pins]
}

# Worst slack of a corner over every path group, and each endpoint's slack to a file
proc worst { path_delay corner file } {
  sta::redirect_string_begin
  report_checks -path_delay $path_delay -corner $corner -group_path_count 5000 -endpoint_path_count 1 -format end -digits 3
  set text [sta::redirect_string_end]
  set stream [open $file w]
  puts -nonewline $stream $text
  close $stream
  set slacks {}
  foreach line [split $text "\n"] {
    if { [regexp {^(\S+) .*\s(-?[\d.]+) \((MET|VIOLATED)\)$} $line -> pin slack] } {
      lappend slacks $slack
    }
  }
  if { $slacks eq "" } {
    error "report: no $path_delay paths at $corner"
  }
  return [tcl::mathfunc::min {*}$slacks]
}

# Report each corner
set stem [file tail [file dirname $::env(REPORT_ODB)]]_[file rootname [file tail $::env(REPORT_ODB)]]
foreach corner $::env(CORNERS) {
  set slew [violators max_slew $corner]
  set capacitance [violators max_capacitance $corner]
  puts [format "report: %s %s %s: %d slew and %d capacitance pins over their limits, setup WNS %s ns, hold WNS %s ns" \
    $stem $::env(REPORT_LABEL) $corner [llength $slew] [llength $capacitance] \
    [worst max $corner $::env(REPORTS_DIR)/repair_report_$stem.$corner.setup.rpt] \
    [worst min $corner $::env(REPORTS_DIR)/repair_report_$stem.$corner.hold.rpt]]
  puts "report: $corner capacitance pins: $capacitance"
}

# List the worst slew pins
report_check_types -max_slew -violators -corner slow > $::env(REPORTS_DIR)/repair_report_$stem.slew.rpt
file delete -force $::env(REPORTS_DIR)/repair_report_$stem.sram.rpt
report_check_types -max_capacitance -violators > $::env(REPORTS_DIR)/repair_report_$stem.capacitance.rpt
# Read paths of each SRAM at the slow corner
foreach macro [get_cells -quiet u_*/macro] {
  set name [get_full_name $macro]
  set read_pins [get_pins -quiet $name/dout*]
  sta::redirect_string_begin
  report_checks -path_delay max -corner slow -through $read_pins -format end -digits 3
  set text [sta::redirect_string_end]
  if { ![regexp {\s(-?[\d.]+) \((MET|VIOLATED)\)} $text -> slack] } {
    error "report: no read path from $name"
  }
  puts "report: $name read data setup slack $slack ns"
  report_checks -path_delay max -corner slow -through $read_pins -fields {capacitance slew} -digits 3 \
    >> $::env(REPORTS_DIR)/repair_report_$stem.sram.rpt
}

# Slew of chosen pins, one name a line
if { [info exists ::env(REPORT_PINS)] && $::env(REPORT_PINS) ne "" } {
  set stream [open $::env(REPORT_PINS)]
  foreach name [split [string trim [read $stream]] "\n"] {
    set pin [get_pins -quiet $name]
    if { $pin eq "" } {
      puts "report: pin $name missing"
      continue
    }
    set net [get_nets -of_objects $pin]
    puts [format "report: pin %s slew %.3f ns, net %s" $name [get_property $pin slew_max] [get_full_name $net]]
  }
  close $stream
}
puts "report: done"
