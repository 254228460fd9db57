# =============================================================================
# modes.tcl : functional and shift constraints against the built tree
# =============================================================================

# Port budgets count from the mean clock arrival, which exists only once
# the tree stands. Scan shift is repaired for hold at the fast corner as
# well, since only that mode times the raw resets and the scan enable
# against the clocks. The first mode that is named takes the place of the
# one that the stage read, with its scenes.
set ::clock_tree_built 1
if {[info exists ::env(PORT_HOLD_MARGIN)]} {
  set ::port_hold_margin $::env(PORT_HOLD_MARGIN)
}
read_sdc -mode func $::env(FLOW_SDC)
read_sdc -mode shift $::env(FLOW_SHIFT_SDC)

# Both modes hold the scan enable and the scan mode by case analysis, and
# the timer then gives no slew to their buffer trees, so repair never saw
# trees that the sign-off read at 337 ps (the scan enable, run r61) and
# 412 ps (the scan mode, run r71) against the 320 ps limit. The ports in
# SCAN_FREE_PORTS are left free in the shift mode here, so that their
# trees' slews and loads are timed and repaired. Their paths are not: no
# sign-off mode times them, since both hold them constant, and a clk_core
# budget on them would otherwise meet the one-period bound of the
# crossings at the clk_ring registers.
set_mode shift
if {[info exists ::env(SCAN_FREE_PORTS)]} {
  foreach port $::env(SCAN_FREE_PORTS) {
    unset_case_analysis [get_ports $port]
    set_false_path -from [get_ports $port]
  }
}
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
set_mode func
