# =============================================================================
# link_band.tcl : link band kept for the link port buffers
# =============================================================================

# Below the slices only the link port buffers and the band's spares may
# stand. Any other cell there, such as a repair buffer that the detailed
# placer moves down from over a slice, could reach the strip only on M7
# over the slices or through the channels between them.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set top   [expr {int(($::env(TOP_LINK_BAND) - $::env(MACRO_ROWS_HALO_Y)) * $dbu)}]

set region [odb::dbRegion_create $block link_band]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [$core xMin] [$core yMin] [$core xMax] $top
set group [odb::dbGroup_create $region link_band]

set kept 0
foreach bterm [$block getBTerms] {
  if {![string match lnk_* [$bterm getName]]} continue
  foreach iterm [[$bterm getNet] getITerms] {
    $group addInst [$iterm getInst]
    incr kept
  }
}
puts "link_band: $kept link port buffers kept below the slices"
