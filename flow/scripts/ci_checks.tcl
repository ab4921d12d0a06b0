# Placement checks for CI

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_3_place_gp.odb
set block [ord::get_db_block]
set mode $::env(MODE)
set failures 0

proc fail { text } {
  global failures mode
  puts "ci: $mode: FAIL $text"
  incr failures
}

# Refuse any query in the constraints of which a pattern matches nothing
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command ci_$command
  proc $command { args } [format {
    set found [ci_%1$s {*}$args]
    set patterns [lindex $args end]
    if { [llength $args] && ![string match -* $patterns] && "-of_objects" ni $args } {
      foreach pattern $patterns {
        if { [llength [ci_%1$s {*}[lrange $args 0 end-1] $pattern]] == 0 } {
          error "%1$s $pattern matches nothing"
        }
      }
    } elseif { [llength $found] == 0 } {
      error "%1$s $args matches nothing"
    }
    return $found
  } $command]
}

# Read the constraints as sign-off does, test controls held
unset -nocomplain ::env(TEST_PINS_FREE)
puts "ci: $mode: reading $::env(SDC_FILE)"
if { [catch { read_sdc $::env(SDC_FILE) } message] } {
  fail "constraints: $message"
}

# Look for unconstrained endpoints, unclocked registers and loops
puts "ci: $mode: check_setup"
set setup_log $::env(LOG_DIR)/ci_check_setup_$mode.log
check_setup -verbose > $setup_log
set setup_text [string trim [read [open $setup_log]]]
if { $setup_text ne "" } {
  fail "check_setup reports:\n$setup_text"
}

# Keep macros inside the core, on the manufacturing grid, fixed and apart
puts "ci: $mode: macros"
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } continue
  set box [$inst getBBox]
  set name [$inst getName]
  if { [$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED" } {
    fail "$name is [$inst getPlacementStatus], not fixed"
  }
  if { [$box xMin] % $grid || [$box yMin] % $grid } {
    fail "$name lies off the $grid dbu manufacturing grid"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    fail "$name reaches outside the core"
  }
  foreach {other other_box} $boxes {
    if { [$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax]
      && [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax] } {
      fail "$name overlaps $other"
    }
  }
  lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if { [llength $boxes] != 16 } {
  fail "[expr { [llength $boxes] / 2 }] macros, expected 8"
}

# Check that each supply reaches every macro and the grid is whole
foreach net {VPWR VGND} {
  puts "ci: $mode: check_power_grid $net"
  if { [catch { check_power_grid -net $net -floorplanning } message] } {
    fail "power grid $net: $message"
  }
}

if { $failures } {
  puts "ci: $mode: $failures failures"
  exit 1
}
puts "ci: $mode: all checks passed"
