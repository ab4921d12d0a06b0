# Liberty view of one corner

foreach name {VIEWS_ODB VIEWS_CORNER VIEWS_ROLE VIEWS_SDC VIEWS_SPEF VIEWS_LIB DESIGN_NAME} {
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

# Write the resolved constraints once, from the slow corner
# They hold no driving cell on the clock ports, which the top's tree drives.
if { [info exists ::env(VIEWS_SDC_OUT)] && $::env(VIEWS_SDC_OUT) ne "" } {
  write_sdc -no_timestamp $::env(VIEWS_SDC_OUT)
  puts "views_timing: wrote $::env(VIEWS_SDC_OUT)"
}

report_worst_slack -max
report_worst_slack -min

file mkdir [file dirname $::env(VIEWS_LIB)]
write_timing_model -library_name $::env(DESIGN_NAME)_$corner -cell_name $::env(DESIGN_NAME) $::env(VIEWS_LIB)
puts "views_timing: wrote $::env(VIEWS_LIB)"
