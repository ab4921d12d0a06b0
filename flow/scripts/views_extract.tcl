# Parasitic extraction for the hand-off views

foreach name {VIEWS_ODB VIEWS_RULES VIEWS_SPEF CUT_RESISTANCE_FILE} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    error "views_extract: $name is not set"
  }
}
foreach file [list $::env(VIEWS_ODB) $::env(VIEWS_RULES) $::env(CUT_RESISTANCE_FILE)] {
  if { ![file readable $file] } {
    error "views_extract: cannot read $file"
  }
}

puts "views_extract: reading $::env(VIEWS_ODB)"
read_db $::env(VIEWS_ODB)

# Set the cut resistance of the typical SPICE parameters, as sign-off's extraction does
source $::env(CUT_RESISTANCE_FILE)

puts "views_extract: extracting with [file tail $::env(VIEWS_RULES)]"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(VIEWS_RULES)
file mkdir [file dirname $::env(VIEWS_SPEF)]
file delete -force $::env(VIEWS_SPEF)
write_spef $::env(VIEWS_SPEF)

# Stop here when nothing was extracted, because write_spef then only reports it
if { ![file exists $::env(VIEWS_SPEF)] || [file size $::env(VIEWS_SPEF)] == 0 } {
  error "views_extract: no parasitics written to $::env(VIEWS_SPEF); is the database routed?"
}
puts "views_extract: wrote $::env(VIEWS_SPEF)"
