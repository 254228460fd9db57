# =============================================================================
# after_global_place.tcl : chains and spares once cells have places
# =============================================================================

source $::env(SCAN_STITCH_TCL)
if {[info exists ::env(LINK_BAND_TCL)]} {
  source $::env(LINK_BAND_TCL)
}
source $::env(SPARES_TCL)

# The new cells take their supplies by the rules of the grid.
global_connect
