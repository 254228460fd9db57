# =============================================================================
# drop_regions.tcl : placement regions taken off the database
# =============================================================================

# The regions only steer placement. OpenROAD's check_placement stops on a
# database that still holds them, so the final database goes without. A
# caller may name the regions to drop in dropped_regions; by default all go.
if {![info exists dropped_regions]} {
  set dropped_regions *
}

set block [ord::get_db_block]
set dropped 0
foreach region [$block getRegions] {
  set named 0
  foreach pattern $dropped_regions {
    if {[string match $pattern [$region getName]]} {
      set named 1
    }
  }
  if {!$named} continue
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
  }
  odb::dbRegion_destroy $region
  incr dropped
}
puts "drop_regions: $dropped placement regions taken off"
