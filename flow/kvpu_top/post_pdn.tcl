# the top is fed from bumps on M9, so its supply pins keep only their M9
# shapes; the grid also leaves pin shapes where lower straps and rails meet
# the die edge
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set m9 [$tech findLayer M9]
foreach net_name {VDD VSS} {
  set bterm [$block findBTerm $net_name]
  if { $bterm eq "NULL" } {
    utl::error FLW 920 "no supply pin $net_name"
  }
  set kept {}
  set dropped 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if { [$box getTechLayer] eq $m9 } {
        lappend kept [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      } else {
        incr dropped
      }
    }
    odb::dbBPin_destroy $bpin
  }
  if { [llength $kept] == 0 } {
    utl::error FLW 921 "$net_name has no pin shape on M9"
  }
  set bpin [odb::dbBPin_create $bterm]
  foreach shape $kept {
    odb::dbBox_create $bpin $m9 {*}$shape
  }
  $bpin setPlacementStatus FIRM
  puts "$net_name: [llength $kept] pin shapes on M9 kept, $dropped below it dropped"
}
