# =============================================================================
# top_global_route.tcl : routing reserve and hold margin of the top
# =============================================================================

source [file join [file dirname [info script]] route_layers.tcl]

# Hold on the global routes is repaired only at the ends that miss it. With
# a margin of 0 or more the router also pads the ends that meet hold
# narrowly: at the clock tree's 6 ps that put in 9,585 hold buffers for 6
# ends that missed (run r41), and at 2 ps 10,757 for 384 (run r42).
set ::env(HOLD_SLACK_MARGIN) $::env(GROUTE_HOLD_MARGIN)
