# =============================================================================
# modes.tcl : functional and shift constraints against the built tree
# =============================================================================

# Port budgets count from the mean clock arrival, which exists only once
# the tree stands. Scan shift is repaired for hold at the fast corner as
# well, since only that mode times the raw resets and the scan enable
# against the clocks. The first mode that is named takes the place of the
# one that the stage read, with its scenes.
set ::clock_tree_built 1
read_sdc -mode func $::env(FLOW_SDC)
read_sdc -mode shift $::env(FLOW_SHIFT_SDC)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
set_mode func
