# =============================================================================
# channel_taps.tcl : taps at both ends of the short rows beside macros
# =============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set tap   [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set short [expr {int($::env(SHORT_ROW) * $dbu)}]

# Taps already standing, by row
set standing {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tap} {
    lassign [$inst getLocation] x y
    dict lappend standing $y $x
  }
}

set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box dx] >= $short} continue
  set y [$box yMin]
  foreach x [list [$box xMin] [expr {[$box xMax] - [$tap getWidth]}]] {
    if {[dict exists $standing $y] && $x in [dict get $standing $y]} continue
    set inst [odb::dbInst_create $block $tap TAP_channel_$added]
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    dict lappend standing $y $x
    incr added
  }
}
puts "channel_taps: $added taps in rows shorter than $::env(SHORT_ROW) um"
