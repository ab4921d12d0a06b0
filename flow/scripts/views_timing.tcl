# Liberty view of one corner

foreach name {VIEWS_ODB VIEWS_CORNER VIEWS_ROLE VIEWS_SDC VIEWS_SPEF VIEWS_LIB VIEWS_SRAM_PORTS DESIGN_NAME} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    error "views_timing: $name is not set"
  }
}
set corner $::env(VIEWS_CORNER)
set libraries_name "[string toupper $::env(VIEWS_ROLE)]_LIB_FILES"
if { ![info exists ::env($libraries_name)] || $::env($libraries_name) eq "" } {
  error "views_timing: $libraries_name is not set"
}
foreach file [concat $::env(VIEWS_ODB) $::env(VIEWS_SDC) $::env(VIEWS_SPEF) $::env($libraries_name)] {
  if { ![file readable $file] } {
    error "views_timing: cannot read $file"
  }
}

# Load this corner's Liberty alone
# With a second corner loaded, write_timing_model gives every view the slow corner's clock-to-output.
define_corners $corner
foreach library $::env($libraries_name) {
  read_liberty -corner $corner $library
}
puts "views_timing: reading $::env(VIEWS_ODB)"
read_db $::env(VIEWS_ODB)

# Read the constraints of func, test controls held as sign-off holds them
set ::env(MODE) func
unset -nocomplain ::env(TEST_PINS_FREE)
set ::clock_tree_built 1
source $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

puts "views_timing: reading $::env(VIEWS_SPEF)"
read_spef $::env(VIEWS_SPEF)

report_worst_slack -max
report_worst_slack -min

# List the ports whose cone holds an SRAM
# An input's cone runs forward to the registers and macro pins that it reaches, and an output's back to
# the registers that launch it. The clock ports are left out, since their arcs sit on the data pins.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set sram_ports {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if { $name in $clock_ports } {
    continue
  }
  set direction [get_property $port direction]
  if { $direction eq "input" } {
    set cone [all_fanout -from $port -flat -only_cells]
  } elseif { $direction eq "output" } {
    set cone [all_fanin -to $port -flat -only_cells]
  } else {
    continue
  }
  set macros {}
  foreach cell $cone {
    if { [string match sky130_sram_* [get_property $cell ref_name]] } {
      lappend macros [get_full_name $cell]
    }
  }
  if { [llength $macros] > 0 } {
    lappend sram_ports [list $name $direction [lsort $macros]]
  }
}
set file [open $::env(VIEWS_SRAM_PORTS) w]
foreach entry $sram_ports {
  puts $file [join [list [lindex $entry 0] [lindex $entry 1] {*}[lindex $entry 2]] " "]
}
close $file
puts "views_timing: [llength $sram_ports] ports with an SRAM in their cone, listed in $::env(VIEWS_SRAM_PORTS)"

file mkdir [file dirname $::env(VIEWS_LIB)]
write_timing_model -library_name $::env(DESIGN_NAME)_$corner -cell_name $::env(DESIGN_NAME) $::env(VIEWS_LIB)
puts "views_timing: wrote $::env(VIEWS_LIB)"
