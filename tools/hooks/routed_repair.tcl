# =============================================================================
# routed_repair.tcl : laypnr repair of a routed design on its extraction
# =============================================================================

# Each round extracts, repairs, routes the changed nets again and keeps the
# round only if it gains; slew and capacitance limits are repaired too. The
# rounds are bounded, since a layout with thousands of limits to mend takes
# minutes a round. A level may add options of the extraction and of
# repair_design (ECO_EXTRACT_ARGS, ECO_DESIGN_ARGS).
set extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
set design_args  {}
if {[info exists ::env(ECO_EXTRACT_ARGS)]} {
  lappend extract_args {*}$::env(ECO_EXTRACT_ARGS)
}
if {[info exists ::env(ECO_DESIGN_ARGS)]} {
  set design_args $::env(ECO_DESIGN_ARGS)
}

repair_routed_timing \
  -rounds $::env(ECO_ROUNDS) \
  -setup_margin $::env(ECO_SETUP_MARGIN) \
  -hold_margin $::env(ECO_HOLD_MARGIN) \
  -extract_args $extract_args \
  -design_args $design_args \
  -hold_args [list -hold_margin $::env(ECO_HOLD_MARGIN)]
