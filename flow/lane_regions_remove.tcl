# Lane regions removed after global placement

# Legalisation and repair treat a region as a fence that keeps out every
# cell that is not a member, so the regions end with global placement.
set block [ord::get_db_block]
set removed 0
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
  incr removed
}
puts "Lane regions removed: $removed"
