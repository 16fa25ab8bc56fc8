# block supply pins: the ends of each topmetal2 strap, so the grid is fed from east and west
set block [ord::get_db_block]
set pin_length [expr { 10 * [$block getDbUnitsPerMicron] }]
set die [$block getDieArea]
set layer [[ord::get_db_tech] findLayer TopMetal2]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if { $bterm == "NULL" } {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  $bterm setSpecial
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box getTechLayer] != $layer || [$box getDX] <= [$box getDY] } {
        continue
      }
      foreach edge [list [$box xMin] [$box xMax]] {
        if { $edge != [$die xMin] && $edge != [$die xMax] } {
          continue
        }
        set bpin [odb::dbBPin_create $bterm]
        set start [expr { $edge == [$die xMin] ? $edge : $edge - $pin_length }]
        odb::dbBox_create $bpin $layer $start [$box yMin] [expr { $start + $pin_length }] [$box yMax]
        $bpin setPlacementStatus FIRM
      }
    }
  }
  if { [llength [$bterm getBPins]] == 0 } {
    error "pdn: no topmetal2 strap of $net_name reaches the east or west edge"
  }
}

check_power_grid -net VDD
check_power_grid -net VSS
