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

# Both modes hold the scan enable by case analysis, and the timer then
# gives no slew to its buffer tree, so repair never saw a tree that the
# sign-off read at 337 ps against the 320 ps limit (run r61). Where
# SCAN_ENABLE_FREE is 1, the shift mode here leaves the scan enable free,
# so that its tree's slews and loads are timed and repaired. Its paths are
# not: no sign-off mode times them, since both hold it constant, and its
# clk_core budget would otherwise meet the one-period bound of the
# crossings at the clk_ring registers.
set_mode shift
if {[info exists ::env(SCAN_ENABLE_FREE)] && $::env(SCAN_ENABLE_FREE)} {
  unset_case_analysis [get_ports scan_en]
  set_false_path -from [get_ports scan_en]
}
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
set_mode func
