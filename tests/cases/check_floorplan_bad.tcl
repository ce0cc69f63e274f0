set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]

# West SRAM column turned to face the die edge
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  set west [[$inst getBBox] xMin]
  if {$west == [$core xMin]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $west - [[$inst getBBox] xMin]}] $y
  }
}

# One pin on the north edge
set bpin [lindex [[$block findBTerm lkp_valid] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set left [$box xMin]
set right [$box xMax]
set height [$box getDY]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer $left [expr {[$die yMax] - $height}] $right [$die yMax]

# One scan chain cut
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm SI] disconnect
    break
  }
}
