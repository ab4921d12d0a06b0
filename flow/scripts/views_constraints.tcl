# Constraints of one mode for the hand-off views

foreach name {VIEWS_ODB VIEWS_MODE VIEWS_RUN VIEWS_SDC VIEWS_SDC_OUT SLOW_LIB_FILES} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    error "views_constraints: $name is not set"
  }
}
foreach file [concat $::env(VIEWS_ODB) $::env(VIEWS_SDC) $::env(SLOW_LIB_FILES)] {
  if { ![file readable $file] } {
    error "views_constraints: cannot read $file"
  }
}

# Load the slow corner, at which sign-off resolves the port budgets
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
puts "views_constraints: reading $::env(VIEWS_ODB)"
read_db $::env(VIEWS_ODB)

# Read the project's constraints in this mode, test controls held as sign-off holds them
set ::env(MODE) $::env(VIEWS_MODE)
unset -nocomplain ::env(TEST_PINS_FREE)
set ::clock_tree_built 1
source $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# Write them resolved, so that they need neither the project's file nor sign-off's sdc.tcl
file mkdir [file dirname $::env(VIEWS_SDC_OUT)]
write_sdc -no_timestamp $::env(VIEWS_SDC_OUT)

# Name the SRAMs' derated cells in any library
# The set-up's copies of the SRAM Liberty carry a library name of their own, which the top does not load.
set file [open $::env(VIEWS_SDC_OUT)]
set text [read $file]
close $file
set renamed [regsub -all {get_lib_cells \{[^/\}]+/} $text "get_lib_cells \{*/" text]
set file [open $::env(VIEWS_SDC_OUT) w]
puts $file "# senlis_ifmux constraints in $::env(VIEWS_MODE), resolved at the slow corner on run $::env(VIEWS_RUN)"
puts -nonewline $file $text
close $file
puts "views_constraints: wrote $::env(VIEWS_SDC_OUT) in $::env(VIEWS_MODE), $renamed library cell names opened"
