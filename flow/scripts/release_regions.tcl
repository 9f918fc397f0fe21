# the regions guide global placement only; repair and legalization place
# their cells freely, as the legalizer keeps every other cell out of a region
set block [ord::get_db_block]
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
puts "placement regions released"
