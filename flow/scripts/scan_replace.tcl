# Scan flip-flops and test enables

set block [ord::get_db_block]
set db [ord::get_db]

proc port_net { name } {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if { $bterm eq "NULL" || [$bterm getNet] eq "NULL" } {
    error "scan: port $name has no net"
  }
  return [$bterm getNet]
}

set scan_enable [port_net scan_en]
set test_mode [port_net test_mode]

# Swap each flip-flop for its scan twin under the same name
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![string match sky130_fd_sc_hd__df* $master_name] } continue
  set scan_master [$db findMaster [regsub {__df} $master_name {__sdf}]]
  if { $scan_master eq "NULL" } {
    error "scan: $master_name has no scan twin"
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND} } {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SCE] connect $scan_enable
  incr swapped
}
puts "scan: $swapped flip-flops swapped for scan flip-flops"

# Join the test enable of every register-level gate to test_mode, in place of its tie
set rejoined 0
foreach inst [$block getInsts] {
  if { ![string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]] } continue
  set enable [$inst findITerm SCE]
  set net [$enable getNet]
  if { $net eq $test_mode } continue
  set tie {}
  foreach iterm [$net getITerms] {
    if { [string match sky130_fd_sc_hd__conb_* [[[$iterm getInst] getMaster] getName]] } {
      set tie [$iterm getInst]
    }
  }
  if { $tie eq {} } {
    error "scan: [$inst getName]/SCE is neither on test_mode nor tied"
  }
  $enable disconnect
  $enable connect $test_mode
  set tie_loads 0
  foreach iterm [$tie getITerms] {
    if { [$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND} } {
      incr tie_loads [expr { [llength [[$iterm getNet] getITerms]] - 1 }]
    }
  }
  if { $tie_loads == 0 } {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
  incr rejoined
}
puts "scan: $rejoined register-level clock gates joined to test_mode"
