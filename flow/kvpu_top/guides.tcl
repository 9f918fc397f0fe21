set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# spine bounds from the placed clusters, west end of the bank row
set spine_y0 [$die yMin]
set spine_y1 [$die yMax]
set row_x0 [$die xMax]
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  set box [$inst getBBox]
  if {$name eq "kvpu_cluster"} {
    if {[$inst getOrient] eq "MX"} {
      set spine_y1 [expr {min($spine_y1, [$box yMin])}]
    } else {
      set spine_y0 [expr {max($spine_y0, [$box yMax])}]
    }
  } elseif {$name eq "fakeram_256x128"} {
    set row_x0 [expr {min($row_x0, [$box xMin])}]
  }
}

# AXI4 port logic at the spine's west end, where both the north pins (rev A)
# and the west pins (rev B) reach it. The region is inclusive, so other
# cells may share it; it ends one halo short of the bank row.
set halo [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set region [odb::dbRegion_create $block axi_port]
odb::dbBox_create $region [$die xMin] $spine_y0 [expr {$row_x0 - $halo}] $spine_y1
$region setRegionType INCLUSIVE
set group [odb::dbGroup_create $region axi_port]

set count 0
foreach inst [$block getInsts] {
  if {[regexp {^\\?u_axi_port\\?[./]} [$inst getName]]} {
    $group addInst $inst
    incr count
  }
}
if {$count == 0} {
  utl::error FLW 103 "no instance of u_axi_port found for the west-end region"
}
puts [format "axi_port region %.1f to %.1f um wide, %d instances" \
  [expr {double([$die xMin]) / $dbu}] [expr {double($row_x0 - $halo) / $dbu}] $count]
