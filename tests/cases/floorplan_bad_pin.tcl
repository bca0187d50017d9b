# Bad input for the floorplan check: one bank pin moved to the north edge and one
# counter memory turned so that its pins face away from its slice's logic.
set block [ord::get_db_block]
set die [$block getDieArea]
set bpin [lindex [[$block findBTerm {upd_valid[0]}] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set width [expr {[$box xMax] - [$box xMin]}]
set height [expr {[$box yMax] - [$box yMin]}]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer [$box xMin] [expr {[$die yMax] - $height}] [expr {[$box xMin] + $width}] [$die yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    $inst setPlacementStatus PLACED
    $inst setOrient MY
    break
  }
}
