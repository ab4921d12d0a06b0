# Scan netlist from a database

read_db $::env(SCAN_DB)
set block [ord::get_db_block]

# Drop cells without an output, such as taps, fill, decaps and antenna diodes
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if { [dict exists $physical $name] } continue
  set outputs 0
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] in {OUTPUT INOUT} } {
      incr outputs
    }
  }
  if { $outputs == 0 } {
    dict set physical $name 1
  }
}
puts "scan_sim: [llength [$block getInsts]] instances, physical-only masters: [dict keys $physical]"

write_verilog -remove_cells [dict keys $physical] $::env(SCAN_NETLIST)
puts "scan_sim: wrote $::env(SCAN_NETLIST)"
