# Supply pins sit only at the two ends of each met5 strap, on the west and
# east edges, where the chip's grid feeds the block. pdngen would make the
# whole strap a pin, which a drop analysis then takes as fed along its length.
set block [ord::get_db_block]
set die [$block getDieArea]
set met5 [[ord::get_db_tech] findLayer met5]
foreach {name type} {VDD POWER VSS GROUND} {
  set net [$block findNet $name]
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    set port [odb::dbBTerm_create $net $name]
  }
  $port setSigType $type
  $port setIoType INOUT
  $port setSpecial
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $met5} continue
      if {[$box xMin] != [$die xMin] || [$box xMax] != [$die xMax]} continue
      set length [$box getDY]
      foreach {west east} [list [$box xMin] [expr {[$box xMin] + $length}] [expr {[$box xMax] - $length}] [$box xMax]] {
        set pin [odb::dbBPin_create $port]
        odb::dbBox_create $pin $met5 $west [$box yMin] $east [$box yMax]
        $pin setPlacementStatus FIRM
      }
    }
  }
}
