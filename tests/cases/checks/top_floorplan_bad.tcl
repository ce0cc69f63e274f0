set block [ord::get_db_block]
set die [$block getDieArea]

# Bank 0 moved 20 um west, which widens the channel to bank 1
set bank [$block findInst u_bank_0]
$bank setPlacementStatus PLACED
lassign [$bank getLocation] x y
$bank setLocation [expr {$x - [ord::microns_to_dbu 20.0]}] $y

# lkp_valid moved to the east end of the south edge
set bpin [lindex [[$block findBTerm lkp_valid] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set width [$box getDX]
set height [$box getDY]
odb::dbBox_destroy $box
set right [expr {[$die xMax] - [ord::microns_to_dbu 5.0]}]
odb::dbBox_create $bpin $layer [expr {$right - $width}] [$die yMin] $right [expr {[$die yMin] + $height}]
