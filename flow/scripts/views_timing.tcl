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

# Report each tree's insertion delay at this corner, which the top's trees must match
puts "views_timing: $corner clock latency"
report_clock_latency -clocks [all_clocks] -digits 3

# List the ports whose paths to or from the first register pass an SRAM
# An input is traced forward and an output back through the logic, and each trace stops at a register,
# a clock gate or a macro. The clock ports are left out, since their arcs sit on the data pins.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set stops {}
foreach cell [all_registers -cells] {
  dict set stops [[sta::sta_to_db_inst $cell] getName] 1
}
set sram_ports {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set name [$bterm getName]
  set direction [string tolower [$bterm getIoType]]
  if { $name in $clock_ports || [$bterm getSigType] in {POWER GROUND} || $direction ni {input output}
       || [$bterm getNet] eq "NULL" } {
    continue
  }
  set macros {}
  set seen {}
  set frontier [list [$bterm getNet]]
  for { set index 0 } { $index < [llength $frontier] } { incr index } {
    set net [lindex $frontier $index]
    if { [dict exists $seen $net] } {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if { [$iterm getSigType] in {POWER GROUND} || [$iterm isOutputSignal] != ($direction eq "output") } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [string match sky130_sram_* $master] } {
        lappend macros [$inst getName]
        continue
      }
      if { [dict exists $stops [$inst getName]] || [string match *dlclkp_* $master] } {
        continue
      }
      foreach next [$inst getITerms] {
        if { [$next getSigType] ni {POWER GROUND} && [$next isOutputSignal] != ($direction eq "output")
             && [$next getNet] ne "NULL" } {
          lappend frontier [$next getNet]
        }
      }
    }
  }
  if { [llength $macros] > 0 } {
    lappend sram_ports [list $name $direction [lsort -unique $macros]]
  }
}
set file [open $::env(VIEWS_SRAM_PORTS) w]
foreach entry $sram_ports {
  puts $file [join [list [lindex $entry 0] [lindex $entry 1] {*}[lindex $entry 2]] " "]
}
close $file
puts "views_timing: [llength $sram_ports] ports with an SRAM between them and the first register, listed in $::env(VIEWS_SRAM_PORTS)"

file mkdir [file dirname $::env(VIEWS_LIB)]
write_timing_model -library_name $::env(DESIGN_NAME)_$corner -cell_name $::env(DESIGN_NAME) $::env(VIEWS_LIB)
puts "views_timing: wrote $::env(VIEWS_LIB)"
