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

# A clock load inverter on clk_core joined to the switched domain, inside its area
set region [$block findRegion PD_SW]
set area [lindex [$region getBoundaries] 0]
set master [[ord::get_db] findMaster CKINVDCx5p33_ASAP7_75t_R]
set load [odb::dbInst_create $block $master bad_clock_load]
[$load findITerm A] connect [[$block findBTerm clk_core] getNet]
[$block findGroup PD_SW] addInst $load
$load setLocation [expr {[$area xMin] + [ord::microns_to_dbu 20.0]}] [expr {[$area yMin] + [ord::microns_to_dbu 2.16]}]
$load setPlacementStatus PLACED

# clk_core moved to the north edge
set bpin [lindex [[$block findBTerm clk_core] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set width [$box getDX]
set height [$box getDY]
set left [$box xMin]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer $left [expr {[$die yMax] - $height}] [expr {$left + $width}] [$die yMax]

