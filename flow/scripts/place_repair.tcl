# =============================================================================
# place_repair.tcl : setup repair on the placed design
# =============================================================================

# Hold waits for the clock tree, since ideal clocks give it no meaning.
estimate_parasitics -placement
repair_timing -setup -repair_tns $::env(PLACE_TNS_PERCENT) -setup_margin $::env(PLACE_SETUP_MARGIN)
detailed_placement
optimize_mirroring
estimate_parasitics -placement

# Spares stay where the lattice put them, since the clock step's
# legalization otherwise moves them out of the channels between macros.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}
