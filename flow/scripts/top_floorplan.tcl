# =============================================================================
# top_floorplan.tcl : scan flops and repair settings of the top
# =============================================================================

source [file join [file dirname [info script]] scan_swap.tcl]
source $::env(REPAIR_SETTINGS)
