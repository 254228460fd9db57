# =============================================================================
# place_repair.tcl : setup repair on the placed design
# =============================================================================

# Hold waits for the clock tree, since ideal clocks give it no meaning.
estimate_parasitics -placement
repair_timing -setup -repair_tns $::env(PLACE_TNS_PERCENT) -setup_margin $::env(PLACE_SETUP_MARGIN)
detailed_placement
optimize_mirroring
estimate_parasitics -placement
