# =============================================================================
# top_after_global_route.tcl : link band cells and the scan mode's tree
# =============================================================================

source [file join [file dirname [info script]] link_band_keep.tcl]
source [file join [file dirname [info script]] scan_mode_tree.tcl]
