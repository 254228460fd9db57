# =============================================================================
# stage_wires.tcl : parasitics of a saved stage, as far as it has wires
# =============================================================================

switch $::env(WIRES) {
  placement {
    estimate_parasitics -placement
  }
  global_routing {
    read_guides $::env(GUIDES)
    estimate_parasitics -global_routing
  }
  extracted {
    # Read once for each corner, or the fast corner's hold is taken from
    # the slow corner's annotation.
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $::env(SPEF)
    }
  }
  default {
    error "stage_wires: no wires of kind '$::env(WIRES)'"
  }
}
