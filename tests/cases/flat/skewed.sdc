# =============================================================================
# skewed.sdc : a period that every path meets, and the tree's own arrivals
# =============================================================================

create_clock -name clk_core -period 5000 [get_ports clk_core]
set_input_delay  -clock clk_core 200 [get_ports d]
set_output_delay -clock clk_core 0 [get_ports q]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
