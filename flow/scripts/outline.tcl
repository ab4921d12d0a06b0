# Outline from the synthesized area

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set utilization [expr { $::env(FLOORPLAN_UTILIZATION) / 100.0 }]
set aspect $::env(FLOORPLAN_ASPECT)
set margin $::env(FLOORPLAN_MARGIN)

# Sum cells and macros, taking each flip-flop at the size of its scan equivalent
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
    continue
  }
  set scan_master [$db findMaster [regsub {__df} [$master getName] {__sdf}]]
  if { [string match *__df* [$master getName]] && $scan_master ne "NULL" } {
    set area [expr { double([$scan_master getWidth]) * [$scan_master getHeight] / $dbu / $dbu }]
  }
  set cell_area [expr { $cell_area + $area }]
  incr cells
}

# Count taps as sign-off does, from their share of the rows
set tap [$db findMaster $::env(TAP_CELL_NAME)]
set tap_share [expr { double([$tap getWidth]) / $dbu / (2.0 * $::env(TAP_DISTANCE)) }]
set core_area [expr { ($cell_area + $macro_area * (1.0 - $tap_share)) / ($utilization - $tap_share) }]

# Snap the core to the placement grid
set site_width 0.46
set row_height 2.72
set core_width [expr { $site_width * round(sqrt($core_area * $aspect) / $site_width) }]
set core_height [expr { $row_height * round($core_width / $aspect / $row_height) }]
set core_x [expr { $site_width * ceil($margin / $site_width) }]
set core_y [expr { $row_height * ceil($margin / $row_height) }]
set die_width [expr { $core_x * 2 + $core_width }]
set die_height [expr { $core_y * 2 + $core_height }]

set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $core_x $core_y [expr { $core_x + $core_width }] [expr { $core_y + $core_height }]]

puts [format "outline: %d cells of %.0f um2 with scan, %.0f um2 of macros, taps %.2f%% of the rows" \
  $cells $cell_area $macro_area [expr { 100 * $tap_share }]]
puts [format "outline: derived core %.2f x %.2f um at %.0f%% utilization, die %.2f x %.2f um" \
  $core_width $core_height [expr { 100 * $utilization }] $die_width $die_height]

# Use the outline fixed at RTL freeze, and report the utilization that this netlist gives on it
if { [info exists ::env(FROZEN_CORE_AREA)] } {
  set ::env(DIE_AREA) $::env(FROZEN_DIE_AREA)
  set ::env(CORE_AREA) $::env(FROZEN_CORE_AREA)
  lassign $::env(FROZEN_CORE_AREA) x0 y0 x1 y1
  set frozen_area [expr { ($x1 - $x0) * ($y1 - $y0) }]
  set frozen_utilization [expr { ($cell_area + $macro_area * (1.0 - $tap_share)) / $frozen_area + $tap_share }]
  puts [format "outline: frozen core %.2f x %.2f um, die %s, at %.2f%% utilization" \
    [expr { $x1 - $x0 }] [expr { $y1 - $y0 }] $::env(FROZEN_DIE_AREA) [expr { 100 * $frozen_utilization }]]
}

# Skip the setup repair that follows, since it runs on wire-load estimates before the reset and
# enable nets are buffered and only costs time; placement repairs with real wires.
set ::env(SETUP_SLACK_MARGIN) -1000
