# Register-level clock gates on scan_en

# The scan replacement joined the test enable of the register-level gates that synthesis adds to
# test_mode, which opens them in functional test mode and changes what their registers hold there.
# Join them to scan_en instead, which opens them for shift only; the coarse gates stay on test_mode.
set block [ord::get_db_block]

proc center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Collect the nets of a port's buffer tree
proc buffer_tree { port } {
  set block [ord::get_db_block]
  set nets [list [[$block findBTerm $port] getNet]]
  for { set index 0 } { $index < [llength $nets] } { incr index } {
    foreach iterm [[lindex $nets $index] getITerms] {
      if { [$iterm isOutputSignal] } continue
      set inst [$iterm getInst]
      if { ![regexp {__(buf|bufbuf|clkbuf)_\d+$} [[$inst getMaster] getName]] } continue
      set output [[$inst findITerm X] getNet]
      if { $output ne "NULL" && $output ni $nets } {
        lappend nets $output
      }
    }
  }
  return $nets
}

# Collect the scan enables of the scan_en tree with their places
set scan_sinks {}
foreach net [buffer_tree scan_en] {
  foreach iterm [$net getITerms] {
    if { [[$iterm getMTerm] getName] eq "SCE" } {
      lappend scan_sinks [list {*}[center [$iterm getInst]] $net]
    }
  }
}
puts "scan_gates: [llength $scan_sinks] scan enables on the scan_en tree"

# Move each gate's test enable to the scan_en net of the nearest scan flip-flop
set moved 0
foreach test_net [buffer_tree test_mode] {
  foreach iterm [$test_net getITerms] {
    set inst [$iterm getInst]
    if { ![string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]] } continue
    # Leave the coarse gates and the fishbone's clones of them on test_mode
    if { [string match u_gate_*/icg* [$inst getName]] } continue
    lassign [center $inst] x y
    set best {}
    set best_distance {}
    foreach sink $scan_sinks {
      lassign $sink sink_x sink_y net
      set distance [expr { abs($sink_x - $x) + abs($sink_y - $y) }]
      if { $best_distance eq {} || $distance < $best_distance } {
        set best_distance $distance
        set best $net
      }
    }
    $iterm disconnect
    $iterm connect $best
    incr moved
  }
}
if { $moved == 0 } {
  error "scan_gates: no register-level clock gate is on test_mode"
}
puts "scan_gates: $moved register-level clock gates moved from test_mode to scan_en"

