# Supply pins at the strap ends

# Sign-off feeds a net over all of its pins, so a drop analysis with whole met5 straps as pins
# leaves met5 out. Only databases for that analysis are pinned this way.

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set met5 [$tech findLayer met5]

# Pin each met5 strap end on the west and east die edges, a square the strap's width
foreach name {VPWR VGND} {
  set net [$block findNet $name]
  set port [$block findBTerm $name]
  if { $port eq "NULL" } {
    set port [odb::dbBTerm_create $net $name]
  }
  foreach pin [$port getBPins] {
    odb::dbBPin_destroy $pin
  }
  $port setSpecial
  $port setIoType INOUT
  $port setSigType [$net getSigType]

  set ends 0
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if { [$box getTechLayer] ne $met5 || [$box isVia] } continue
      set side [expr { [$box yMax] - [$box yMin] }]
      foreach {x_low x_high} [list [$die xMin] [expr { [$die xMin] + $side }] \
          [expr { [$die xMax] - $side }] [$die xMax]] {
        if { [$box xMin] > $x_low || [$box xMax] < $x_high } continue
        set pin [odb::dbBPin_create $port]
        odb::dbBox_create $pin $met5 $x_low [$box yMin] $x_high [$box yMax]
        $pin setPlacementStatus FIRM
        incr ends
      }
    }
  }
  if { $ends == 0 } {
    error "pdn: no met5 strap of $name reaches the die edge"
  }
  puts "pdn: $name pinned at $ends met5 strap ends"
}
