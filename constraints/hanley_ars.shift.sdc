# =============================================================================
# hanley_ars.shift.sdc : top constraints, scan shift mode
# =============================================================================

source /opt/signoff/sdc.tcl

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_ring -period 10000 [get_ports clk_ring]

set_clock_uncertainty -setup 38 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# Chains shift, clock gates are held open, and the raw resets drive the
# registers directly through the synchronizers' bypass.
set_case_analysis 1 [get_ports {scan_en scan_mode}]

# -----------------------------------------------------------------------------
# Derates
# -----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# The register files have a typical view only, so they carry twice the
# derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_*]

# -----------------------------------------------------------------------------
# Drive and load
# -----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# -----------------------------------------------------------------------------
# clk_core: every port but the ring's
# -----------------------------------------------------------------------------

# Chain 95 is the top's ring-clock chain and chain 47 of each slice
# follows at 143, 191, 239 and 287.
set ring_chains  {95 143 191 239 287}
set ring_inputs  [concat [get_ports {ring_in_* rst_ring_n}] \
                    [get_ports [lmap chain $ring_chains { string cat scan_in\[ $chain \] }]]]
set ring_outputs [concat [get_ports {ring_out_*}] \
                    [get_ports [lmap chain $ring_chains { string cat scan_out\[ $chain \] }]]]
set clocks       [get_ports {clk_core clk_ring}]

set core_inputs  [delete_from_list [all_inputs] [concat $ring_inputs $clocks]]
set core_outputs [delete_from_list [all_outputs] $ring_outputs]

set core [at_mean_arrival clk_core]

# The flow's margin at the core inputs, as in the functional mode
set input_hold [expr {[info exists ::port_hold_margin] ? -$::port_hold_margin : 0}]

set_input_delay  {*}$core -max 4000 $core_inputs
set_input_delay  {*}$core -min $input_hold $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0    $core_outputs

# -----------------------------------------------------------------------------
# clk_ring: register ring, its reset and its scan chains
# -----------------------------------------------------------------------------

set ring [at_mean_arrival clk_ring]

set_input_delay  {*}$ring -max 4000 $ring_inputs
set_input_delay  {*}$ring -min 0    $ring_inputs
set_output_delay {*}$ring -max 4000 $ring_outputs
set_output_delay {*}$ring -min 0    $ring_outputs

# -----------------------------------------------------------------------------
# Crossings between clk_core and clk_ring
# -----------------------------------------------------------------------------

# The ring node crosses by a four-phase handshake through two-flop
# synchronizers, and its address and data are held until acknowledged.
# One core period of the functional mode bounds every crossing here too.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
# The same bound from the core side, for the acknowledge and read data
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
# The clocks are asynchronous, so a hold check between them has no edge
# to refer to.
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
# Likewise from the core side
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
