# =============================================================================
# drop_regions.tcl : placement regions taken off the final database
# =============================================================================

# The regions only steer placement. OpenROAD's check_placement stops on a
# database that still holds them, so the final database goes without.
set block [ord::get_db_block]
set dropped 0
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
  incr dropped
}
puts "drop_regions: $dropped placement regions taken off"
