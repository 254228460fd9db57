# =============================================================================
# top_global_route.tcl : routing reserve and hold margin of the top
# =============================================================================

source [file join [file dirname [info script]] route_layers.tcl]

# Hold on the global routes is repaired only at the ends that miss it. With
# a margin of 0 or more the router also pads the ends that meet hold
# narrowly: at the clock tree's 6 ps that put in 9,585 hold buffers for 6
# ends that missed (run r41), and at 2 ps 10,757 for 384 (run r42).
set ::env(HOLD_SLACK_MARGIN) $::env(GROUTE_HOLD_MARGIN)

# The clock step's hold repair puts buffers on link paths outside the
# link band, and the nets that run out to them and back overflowed the
# band before the first route could end (run r100), so they join the
# band before it as well as after it.
set ::link_band_before_route 1
source [file join [file dirname [info script]] link_band_keep.tcl]
unset ::link_band_before_route
