# Bad input for the floorplan check: every regular- and low-threshold cell of the level
# swapped to its SLVT master.
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || ![regsub {_ASAP7_75t_(R|L)$} [$master getName] _ASAP7_75t_SL name]} {
    continue
  }
  set faster [[ord::get_db] findMaster $name]
  if {$faster ne "NULL"} {
    $inst swapMaster $faster
  }
}
