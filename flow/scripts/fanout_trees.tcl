# Buffer trees for high-fanout nets

# Split every net above the limit into clusters of its loads by location, one buffer each, before
# repair_design runs. The repair otherwise estimates the whole net again after each buffer it adds,
# which took over half an hour on the reset and scan enable nets of some 9,000 loads.
set block [ord::get_db_block]
set limit $::env(FANOUT_TREE_LIMIT)
set buffer_master [[ord::get_db] findMaster $::env(FANOUT_TREE_BUFFER)]

proc center { iterm } {
  set box [[$iterm getInst] getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

set split 0
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} || [$net isSpecial] } continue

  # Leave clock nets to the tree builder
  set loads {}
  set clock 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } continue
    if { [[$iterm getMTerm] getName] in {CLK clk0 clk1} } {
      set clock 1
      break
    }
    lappend loads [list {*}[center $iterm] $iterm]
  }
  if { $clock || [llength $loads] <= $limit } continue

  # Cut the loads into strips by x, then each strip into clusters by y
  set clusters [expr { int(ceil([llength $loads] / double($limit))) }]
  set strips [expr { int(ceil(sqrt($clusters))) }]
  set per_strip [expr { int(ceil([llength $loads] / double($strips))) }]
  set by_x [lsort -integer -index 0 $loads]
  set index 0
  for { set strip 0 } { $strip < $strips } { incr strip } {
    set members [lsort -integer -index 1 [lrange $by_x [expr { $strip * $per_strip }] [expr { ($strip + 1) * $per_strip - 1 }]]]
    for { set start 0 } { $start < [llength $members] } { incr start $limit } {
      set group [lrange $members $start [expr { $start + $limit - 1 }]]
      set name "[$net getName]_tree_$index"
      set buffer [odb::dbInst_create $block $buffer_master "${name}_buffer"]
      set branch [odb::dbNet_create $block $name]
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $branch
      set x 0
      set y 0
      foreach entry $group {
        lassign $entry load_x load_y iterm
        $iterm disconnect
        $iterm connect $branch
        incr x $load_x
        incr y $load_y
      }
      $buffer setLocation [expr { $x / [llength $group] }] [expr { $y / [llength $group] }]
      $buffer setPlacementStatus PLACED
      incr index
    }
  }
  puts "fanout: [$net getName], [llength $loads] loads in $index clusters"
  incr split
}
puts "fanout: $split nets split into buffer trees"
