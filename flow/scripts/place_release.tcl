# Release of the placement seed

set block [ord::get_db_block]

# Free the cells that the seed held in their boxes, so that repair and legalization can move them
set released 0
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock] } {
    $inst setPlacementStatus PLACED
    incr released
  }
}
puts "release: $released held cells placed"

# Free the branch nets of the fanout trees, so that repair can size their buffers
set released 0
foreach inst [$block getInsts] {
  if { ![string match *_tree_*_buffer [$inst getName]] } continue
  set branch [[$inst findITerm X] getNet]
  if { [$branch isDoNotTouch] } {
    $branch setDoNotTouch 0
    incr released
  }
}
puts "release: $released tree branches"

source $::env(FLOW_SCRIPTS)/fanout_trees.tcl
