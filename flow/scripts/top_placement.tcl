# =============================================================================
# top_placement.tcl : scan enable tree and setup repair of the top
# =============================================================================

source [file join [file dirname [info script]] top_scan_enable.tcl]
source [file join [file dirname [info script]] place_repair.tcl]
