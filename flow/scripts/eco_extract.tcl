# Parasitic extraction for the ECO

foreach name {ECO_ODB ECO_RULES ECO_SPEF CUT_RESISTANCE_FILE} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    error "eco_extract: $name is not set"
  }
}
foreach file [list $::env(ECO_ODB) $::env(ECO_RULES) $::env(CUT_RESISTANCE_FILE)] {
  if { ![file readable $file] } {
    error "eco_extract: cannot read $file"
  }
}

puts "eco_extract: reading $::env(ECO_ODB)"
read_db $::env(ECO_ODB)

# Set the cut resistance of the typical SPICE parameters, as for the layer estimates
source $::env(CUT_RESISTANCE_FILE)

puts "eco_extract: extracting with [file tail $::env(ECO_RULES)]"
file delete -force $::env(ECO_SPEF)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(ECO_RULES)
write_spef $::env(ECO_SPEF)

# Stop when no net was extracted
# On a database without wires OpenRCX reports only an INFO and writes no SPEF.
if { ![file exists $::env(ECO_SPEF)] || [catch { exec grep -c -m 1 {^\*D_NET} $::env(ECO_SPEF) }] } {
  error "eco_extract: no parasitics in $::env(ECO_SPEF); is [file tail $::env(ECO_ODB)] routed?"
}
puts "eco_extract: wrote $::env(ECO_SPEF)"
