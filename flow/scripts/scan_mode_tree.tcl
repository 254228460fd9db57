# =============================================================================
# scan_mode_tree.tcl : the scan mode's tree repaired for slew, then kept
# =============================================================================

# The functional mode holds scan_mode at 0, so the timer gives its tree no
# slew, and repair left one net of it at 412 ps where the sign-off reads
# the tree with its real edges (run r71). Its loads are the slices' pins
# and the reset bypass muxes, which take it in both polarities. With the
# case analysis lifted for this step alone, the tree is repaired for slew
# and load, and then kept, since timing repair would take its buffers for
# free once the port is constant again.
set block [ord::get_db_block]
set port  [get_ports scan_mode]

global_route -start_incremental
unset_case_analysis $port
estimate_parasitics -global_routing
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
set_case_analysis 0 $port

source [file join [file dirname [info script]] tree_keep.tcl]
set kept [tree_keep [$block findNet scan_mode] 1]
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
puts "scan_mode_tree: $kept buffers and inverters of the tree kept"
