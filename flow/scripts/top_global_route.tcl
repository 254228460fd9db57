# =============================================================================
# top_global_route.tcl : routing reserve and hold margin of the top
# =============================================================================

source [file join [file dirname [info script]] route_layers.tcl]

# Hold on the global routes is repaired to a smaller margin than after the
# clock tree. At the clock tree's 6 ps, 9,585 hold buffers went in for 6
# ends that missed, padding the ends that the new wires left a few
# picoseconds short of the margin.
set ::env(HOLD_SLACK_MARGIN) $::env(GROUTE_HOLD_MARGIN)
