# =============================================================================
# top_after_global_place.tcl : chains, spares and regions of the top
# =============================================================================

source [file join [file dirname [info script]] after_global_place.tcl]

# The group-select regions have kept that logic beside its group-load
# copies through global placement, and go now. Clock and repair buffers
# join no group, so the legalizer kept them out of the regions, and the
# flops there were clocked from outside, up to 160 ps late.
set dropped_regions [lmap {name x0 y0 x1 y1 patterns} $::env(TOP_REGIONS) { set name }]
source [file join [file dirname [info script]] drop_regions.tcl]
